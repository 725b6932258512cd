# A start database for the ECO stage with eight hold buffers ahead of one pin of u_coverage.s1_covered[0]
# (ROP_FAULT_PIN). On D the lane's coverage path misses setup. On CLK the lane register's clock comes so
# late that the stage's hold repair cannot bring the end up to its margin.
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
  if {[string first {u_coverage.s1_covered[0]$} [string map {\\ {}} [$inst getName]]] == 0} {
    set flop $inst
  }
}
if {$flop eq ""} {
  error "no register u_coverage.s1_covered\[0\]"
}
set pin $::env(ROP_FAULT_PIN)
set box [$flop getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]

# Room for the chain
set window [expr {6 * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    set fill_box [$inst getBBox]
    if {abs([$fill_box xMin] - $x) < $window && abs([$fill_box yMin] - $y) < $window} {
      odb::dbInst_destroy $inst
    }
  }
}

# CHAIN
global_route -start_incremental
set iterm [$flop findITerm $pin]
set net [$iterm getNet]
if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
}
$iterm disconnect
set master [$db findMaster HB4xp67_ASAP7_75t_R]
for {set index 0} {$index < 8} {incr index} {
  set buffer [odb::dbInst_create $block $master fault_delay_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block fault_delay_net_$index]
  $net setSigType [expr {$pin eq "CLK" ? "CLOCK" : "SIGNAL"}]
  [$buffer findITerm Y] connect $net
}
$iterm connect $net

# Only the chain moves.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match fault_delay_* [$inst getName]]} {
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
puts "eco fault: eight hold buffers ahead of [$flop getName]/$pin"
