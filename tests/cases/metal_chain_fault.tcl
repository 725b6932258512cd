# A start database for the metal-only stage with hold buffers in series at one register (ROP_FAULT_REGISTER,
# an RTL name), eight unless ROP_FAULT_BUFFERS gives another count. With ROP_FAULT_PIN=CLK they stand ahead
# of its clock pin, so that its D pin misses hold. With ROP_FAULT_PIN=coverage they stand ahead of the coverage input of release 1.2's
# AND at its D pin, so that the lane misses setup while the AND still drives D and the cut-point search
# still finds the lane.
source flow/settings.tcl
set_thread_count $thread_count
source flow/read_corners.tcl

read_db $::env(ROP_FAULT_START)/final/rop.odb
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set register $::env(ROP_FAULT_REGISTER)
set flop ""
foreach inst [$block getInsts] {
  if {[string first "$register\$" [string map {\\ {}} [$inst getName]]] == 0} {
    set flop $inst
  }
}
if {$flop eq ""} {
  error "no register $register"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

# The pin ahead of which the chain stands
set pin $::env(ROP_FAULT_PIN)
if {$pin eq "CLK"} {
  set iterm [$flop findITerm CLK]
} elseif {$pin eq "coverage"} {
  set and [driver [[$flop findITerm D] getNet]]
  if {![string match AND2* [[$and getMaster] getName]]} {
    error "[$flop getName]/D is driven by [[$and getMaster] getName], not by release 1.2's AND"
  }
  set iterm ""
  foreach candidate [$and getITerms] {
    if {[$candidate isInputSignal] && ![[[driver [$candidate getNet]] getMaster] isSequential]} {
      set iterm $candidate
    }
  }
  if {$iterm eq ""} {
    error "release 1.2's AND [$and getName] has no coverage input"
  }
} else {
  error "ROP_FAULT_PIN is $pin, not CLK or coverage"
}
set box [[$iterm getInst] getBBox]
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
set net [$iterm getNet]
if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
}
$iterm disconnect
set master [$db findMaster HB4xp67_ASAP7_75t_R]
set count [setting_from_env ROP_FAULT_BUFFERS 8]
for {set index 0} {$index < $count} {incr index} {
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

# SAVE
set out $::env(ROP_FAULT_OUT)/final
file mkdir $out
write_db $out/rop.odb
write_def $out/rop.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $out/rop.v
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/rop.spef
file copy -force $::env(ROP_FAULT_START)/final/scan_chains.txt $out/scan_chains.txt
puts "metal fault: $count hold buffers ahead of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
