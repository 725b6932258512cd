# A start database for the spare stage in which one cell stands half a site off its place with a status
# that the stage does not lock, so that the detailed placer moves it and the stage's check of the start
# cells must stop.
source flow/settings.tcl

read_db $::env(ROP_FAULT_START)/final/rop.odb
set block [ord::get_db_block]
set inst [$block findInst [lindex [lsort [lmap inst [$block getInsts] {
  expr {[string match NAND2x1* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]] 0]]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 27}] $y
$inst setPlacementStatus SUGGESTED
puts "fault: [$inst getName] moved by half a site and left unlocked"

file mkdir $::env(ROP_FAULT_OUT)/final
write_db $::env(ROP_FAULT_OUT)/final/rop.odb
file copy -force $::env(ROP_FAULT_START)/final/rop.spef $::env(ROP_FAULT_OUT)/final/rop.spef
file copy -force $::env(ROP_FAULT_START)/final/scan_chains.txt $::env(ROP_FAULT_OUT)/final/scan_chains.txt
