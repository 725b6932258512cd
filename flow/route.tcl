source flow/settings.tcl
require_tool_options
source flow/port_buffers.tcl
set_thread_count $thread_count
source flow/read_corners.tcl

read_db $build_dir/cts/rop_cts.odb
set ::clock_tree_built 1
read_sdc $flow_sdc_file
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set route_dir $build_dir/route
file mkdir $route_dir

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_report_file $route_dir/congestion.rpt
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
unset_dont_use $hold_buffer_cells
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_limit {*}$hold_repair_options
set_dont_use $hold_buffer_cells

# PORT BUFFERS AFTER HOLD REPAIR
# Every switching input needs a buffer before its first logic or register. Hold repair puts one on most
# inputs that go straight into a register; an input that it left without one gets a buffer at its pin.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  set net [$bterm getNet]
  set unbuffered 0
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    set lib_cell [lindex [get_lib_cells */$master_name] 0]
    if {$lib_cell eq "" || ![get_property $lib_cell is_buffer]} {
      incr unbuffered
    }
  }
  if {$unbuffered == 0} {
    continue
  }
  insert_port_buffer $block $bterm $port_buffer_master
  puts "route: input [$bterm getName] left unbuffered by hold repair, buffered"
}
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 > $route_dir/global_route_setup_paths.rpt

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so the check is run for the record.
check_antennas -report_file $route_dir/antenna.rpt

# DETAILED ROUTE
detailed_route -output_drc $route_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $fill_cells
global_connect
check_placement

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# SAVE
# The database is written ahead of extraction, which drops the router's patches.
write_db $route_dir/rop_routed.odb
write_def $route_dir/rop_routed.def

# TIMING ON EXTRACTED WIRES
# Faults of a first pass that does not close are listed by the router and extraction, and timing is kept.
extract_parasitics -ext_model_file $extraction_rules -allow_connection_faults
write_spef $route_dir/rop_routed.spef
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $route_dir/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $route_dir/hold_paths.rpt
set summary [open $route_dir/timing_summary.txt w]
puts $summary "setup_worst_slack_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $summary "setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
puts $summary "hold_worst_slack_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
puts $summary "hold_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]]"
close $summary
puts [exec cat $route_dir/timing_summary.txt]
