# A start database for the ECO stage with a hold buffer between the state copy's clock gate and its two
# registers. The later clock leaves alpha_to_coverage's scan input 4.0 ps of hold in the start. The four
# mask registers that the patch hangs on the weak buffer's net delay it by some 40 ps more, so that the
# stage's check of the whole design's hold must stop.
source flow/settings.tcl
set_thread_count $thread_count
source flow/read_corners.tcl

read_db $::env(ROP_FAULT_START)/final/rop.odb
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set flop ""
foreach inst [$block getInsts] {
  if {[string first {u_coverage.alpha_to_coverage$} [string map {\\ {}} [$inst getName]]] == 0} {
    set flop $inst
  }
}
if {$flop eq ""} {
  error "no register u_coverage.alpha_to_coverage"
}
set clock_net [[$flop findITerm CLK] getNet]
set gate ""
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  } else {
    lappend sinks $iterm
  }
}
if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
  error "the state copy's clock net [$clock_net getName] is not driven by a clock gate"
}
set box [$gate getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]

# Room for the buffer
set window [expr {6 * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    set fill_box [$inst getBBox]
    if {abs([$fill_box xMin] - $x) < $window && abs([$fill_box yMin] - $y) < $window} {
      odb::dbInst_destroy $inst
    }
  }
}

# BUFFER
global_route -start_incremental
if {[$clock_net getWire] ne "NULL"} {
  odb::dbWire_destroy [$clock_net getWire]
}
set buffer [odb::dbInst_create $block [$db findMaster HB1xp67_ASAP7_75t_R] fault_clock_delay]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
set delayed_net [odb::dbNet_create $block fault_clock_delay_net]
$delayed_net setSigType CLOCK
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $delayed_net
}
[$buffer findITerm A] connect $clock_net
[$buffer findITerm Y] connect $delayed_net

# Only the buffer moves.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ne "fault_clock_delay"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

global_route -end_incremental
detailed_route -droute_end_iter 64
filler_placement $fill_cells
global_connect
check_placement

file mkdir $::env(ROP_FAULT_OUT)/final
write_db $::env(ROP_FAULT_OUT)/final/rop.odb
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(ROP_FAULT_OUT)/final/rop.spef
file copy -force $::env(ROP_FAULT_START)/final/scan_chains.txt $::env(ROP_FAULT_OUT)/final/scan_chains.txt
puts "eco fault: HB1xp67_ASAP7_75t_R between [$gate getName] and [llength $sinks] state copy registers"
