# A start database for the ECO stage whose worst setup path is rebuilt in RVT, so that the design misses
# setup away from the patch and the stage's check of the whole design must stop.
source flow/settings.tcl
source flow/read_corners.tcl

read_db $::env(ROP_FAULT_START)/final/rop.odb
set ::clock_tree_built 1
read_sdc $flow_sdc_file
source $rc_script
read_spef $::env(ROP_FAULT_START)/final/rop.spef
set db [ord::get_db]

# Same footprint and pins in every flavor, so the routing stands as it is.
set path [lindex [find_timing_paths -path_delay max -corner slow] 0]
set swapped 0
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {[$pin is_driver] && ![$master isSequential] && [regsub {_(L|SL)$} [$master getName] _R rvt_name]} {
    $inst swapMaster [$db findMaster $rvt_name]
    incr swapped
  }
}
set slack [sta::worst_slack_cmd max]
if {$slack >= 0} {
  error "the worst setup slack is still [format %.1f [expr {$slack * 1e12}]] ps"
}

file mkdir $::env(ROP_FAULT_OUT)/final
write_db $::env(ROP_FAULT_OUT)/final/rop.odb
foreach file {rop.spef scan_chains.txt} {
  file copy -force $::env(ROP_FAULT_START)/final/$file $::env(ROP_FAULT_OUT)/final/$file
}
puts "eco fault: $swapped cells to [get_full_name [get_property $path endpoint]] in RVT,\
  worst setup slack [format %.1f [expr {$slack * 1e12}]] ps"
