source flow/settings.tcl
set_thread_count $thread_count
source flow/read_corners.tcl

read_db $build_dir/place/rop_placed.odb
read_sdc $flow_sdc_file
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set cts_dir $build_dir/cts
file mkdir $cts_dir

# PLANNED OFFSETS
# The tree builds each pin's latency as skew, then removes the latency. The west registers are those that
# a west input reaches through at most two cells.
set west_ends [get_fanout -from [get_ports {w_quad_valid w_quad_data*}] -endpoints_only -levels 2]
set west_registers [get_cells -of_objects [get_pins $west_ends -filter "is_hierarchical == 0"]]
set west_clock_pins [get_pins -of_objects $west_registers -filter "is_register_clock == 1"]
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $macro_master"] -filter "is_clock == 1"]
puts "cts: [llength $west_clock_pins] west register clock pins at $west_register_clock_offset ps,\
  [llength $macro_clock_pins] macro clock pins at $macro_clock_offset ps"
set_clock_latency $west_register_clock_offset $west_clock_pins
set_clock_latency $macro_clock_offset $macro_clock_pins

# CLOCK TREE
# Clock wires are estimated on M5, where the tree is routed, not at the platform's average.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -latency_as_skew
set_propagated_clock [all_clocks]
detailed_placement

# Port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $flow_sdc_file
estimate_parasitics -placement
report_clock_skew > $cts_dir/clock_skew_before_repair.rpt

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
unset_dont_use $hold_buffer_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_limit
set_dont_use $hold_buffer_cells
detailed_placement
global_connect
check_placement

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# REPORTS
estimate_parasitics -placement
report_clock_skew > $cts_dir/clock_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $cts_dir/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $cts_dir/hold_paths.rpt
set summary [open $cts_dir/timing_summary.txt w]
puts $summary "setup_worst_slack_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $summary "setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
puts $summary "hold_worst_slack_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
puts $summary "hold_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]]"
puts $summary "cells [llength [$block getInsts]]"
close $summary
puts [exec cat $cts_dir/timing_summary.txt]

# SAVE
write_db $cts_dir/rop_cts.odb
write_def $cts_dir/rop_cts.def
