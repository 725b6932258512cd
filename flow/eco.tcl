source flow/settings.tcl
require_tool_options
set_thread_count $thread_count
source flow/read_corners.tcl

read_db $build_dir/route/rop_routed.odb
set ::clock_tree_built 1
read_sdc $flow_sdc_file
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set final_dir $build_dir/final
file mkdir $final_dir

# TIMING OF THE ROUTED LAYOUT
# The routing stage's extraction is read back, so that this database keeps the router's patches.
read_spef $build_dir/route/rop_routed.spef
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
puts "eco: routed setup slack [format %.1f $setup_slack] ps, hold slack [format %.1f $hold_slack] ps"

# ECO ROUND
# Only the cells that repair adds or resizes move; their nets are routed again.
if {$setup_slack < 0 || $hold_slack < 0} {
  set fixed_before {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed_before $inst
    }
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 {*}$setup_repair_options
  unset_dont_use $hold_buffer_cells
  repair_timing -hold -hold_margin 0 -max_buffer_percent $hold_buffer_limit {*}$hold_repair_options
  set_dont_use $hold_buffer_cells
  detailed_placement
  global_route -end_incremental
  foreach inst $fixed_before {
    $inst setPlacementStatus PLACED
  }
  detailed_route -output_drc $final_dir/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement
  set eco_rounds 1
} else {
  set eco_rounds 0
}

# SAVE
# The database is written ahead of extraction, which drops the router's patches.
write_db $final_dir/rop.odb
write_def $final_dir/rop.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $final_dir/rop.v
write_sdc $final_dir/rop.sdc
file copy -force $build_dir/place/scan_chains.txt $final_dir/scan_chains.txt

# FINAL TIMING
if {$eco_rounds > 0} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $final_dir/rop.spef
} else {
  file copy -force $build_dir/route/rop_routed.spef $final_dir/rop.spef
}
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $final_dir/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $final_dir/hold_paths.rpt
report_clock_skew > $final_dir/clock_skew.rpt
set summary [open $final_dir/timing_summary.txt w]
puts $summary "eco_rounds $eco_rounds"
puts $summary "setup_worst_slack_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $summary "setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
puts $summary "hold_worst_slack_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
puts $summary "hold_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]]"
set cell_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [concat [list $tap_cell] $fill_cells]} {
    incr cell_count
  }
}
puts $summary "cells $cell_count"
close $summary
puts [exec cat $final_dir/timing_summary.txt]
