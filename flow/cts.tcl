source flow/settings.tcl
require_tool_options
set_thread_count $thread_count
source flow/read_corners.tcl
source flow/clock_offsets.tcl

read_db $build_dir/place/rop_placed.odb
read_sdc $flow_sdc_file
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set cts_dir $build_dir/cts
file mkdir $cts_dir

# MACRO CLOCK PINS
# The tree is built for the registers and clock gates alone; the macro clock pins join it afterwards. Where a
# clock gate of its own drives a macro clock pin (release 1.6), the gate's clock pin joins in the macro pin's
# place, and the offsets are still measured at the macro pins.
set macro_clock_iterms {}
set macro_join_iterms {}
set macro_gates {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $macro_master"] -filter "is_clock == 1"] {
  set iterm [$block findITerm [get_full_name $pin]]
  lappend macro_clock_iterms $iterm
  set gate [macro_clock_gate $iterm]
  if {$gate eq {}} {
    lappend macro_join_iterms $iterm
    $iterm disconnect
  } else {
    lappend macro_gates $gate
    $gate swapMaster [[ord::get_db] findMaster $macro_gate_cell]
    lappend macro_join_iterms [$gate findITerm CLK]
    [$gate findITerm CLK] disconnect
  }
}

# CLOCK TREE
# Clock wires are estimated on M5, where the tree is routed, not at the platform's average.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# ROOT BUFFER
# The root buffer moves straight toward the clock port until it stands within the reach of it.
if {$clock_root_port_reach > 0} {
  set port_loads [[[$block findBTerm clk] getNet] getITerms]
  if {[llength $port_loads] != 1} {
    error "cts: the clock port drives [llength $port_loads] pins, not the root buffer alone"
  }
  set root_buffer [[lindex $port_loads 0] getInst]
  set port_box [[$block findBTerm clk] getBBox]
  set port_x [$port_box xCenter]
  set port_y [$port_box yCenter]
  lassign [$root_buffer getLocation] root_x root_y
  set distance [expr {abs($root_x - $port_x) + abs($root_y - $port_y)}]
  set root_reach [expr {$clock_root_port_reach * [$block getDbUnitsPerMicron]}]
  if {$distance > $root_reach} {
    set scale [expr {double($root_reach) / $distance}]
    set new_x [expr {round($port_x + ($root_x - $port_x) * $scale)}]
    set new_y [expr {round($port_y + ($root_y - $port_y) * $scale)}]
    puts "cts: [$root_buffer getName] moved from ($root_x, $root_y) to ($new_x, $new_y), [format %.1f [expr {$distance /\
      double([$block getDbUnitsPerMicron])}]] um from the clock port before"
    $root_buffer setLocation $new_x $new_y
    $root_buffer setPlacementStatus PLACED
  }
}
set_propagated_clock [all_clocks]
detailed_placement
set ::clock_tree_built 1
read_sdc $flow_sdc_file
estimate_parasitics -placement

# PLANNED OFFSETS
# The macro clock pins are taken earlier than the mean flop arrival at SS.
set tree_nets [ungated_tree_nets $block clk]
set flop_pins [flop_clock_pins $macro_master]
set mean_arrival [mean_slow_arrival $flop_pins]
set arrival_before [dict create]
foreach pin $flop_pins {
  dict set arrival_before [get_full_name $pin] [get_property $pin arrival_max_rise]
}
set reach [expr {$clock_tap_reach * [$block getDbUnitsPerMicron]}]
set reach_limit [expr {$clock_tap_reach_limit * [$block getDbUnitsPerMicron]}]

# Macros: each gets a BUFx12f at its two clock pins, fed by a small buffer that stands at the driver of an
# ungated tree net. The small buffer keeps the long wire to the macro off that net. The flops below it
# still move a little, which the limit at the end bounds.
set macro_buffer_master [[ord::get_db] findMaster $clock_root_buffer]
set tap_buffer_master [[ord::get_db] findMaster $macro_tap_buffer]
set tap_buffers {}
foreach iterm $macro_clock_iterms join $macro_join_iterms {
  set macro [$iterm getInst]
  set plain [string map {. _ [ _ ] _} [$macro getName]]

  # A macro's two gates stand at its clock pins and take the small buffer's wire directly, since the gate
  # already drives the pin.
  if {$join ne $iterm} {
    set pin_box [$iterm getBBox]
    set tap_buffer [$block findInst "clkbuf_macro_${plain}_tap"]
    if {$tap_buffer eq "NULL"} {
      set tap_buffer [odb::dbInst_create $block $tap_buffer_master "clkbuf_macro_${plain}_tap"]
      set feed_net [odb::dbNet_create $block "clk_macro_$plain"]
      $feed_net setSigType CLOCK
      [$tap_buffer findITerm Y] connect $feed_net
      set target [expr {$mean_arrival + $macro_clock_offset - $macro_gate_delay}]
      set tap [choose_tap $tree_nets $block clk [list [$pin_box xMin] [$pin_box yMin]] $target $reach $reach_limit \
        $reach_limit]
      puts "cts: [$macro getName] from [$tap getName]\
        ([format %.1f [net_arrival $tap clk]] ps, aimed at [format %.1f $target] ps)"
      [$tap_buffer findITerm A] connect $tap
      $tap_buffer setLocation {*}[net_driver_location $tap $block clk]
      $tap_buffer setPlacementStatus PLACED
      lappend tap_buffers $tap_buffer
    }
    [$join getInst] setLocation [$pin_box xMin] [$pin_box yMin]
    $join connect [[$tap_buffer findITerm Y] getNet]
    continue
  }

  set buffer [$block findInst "clkbuf_macro_$plain"]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block $macro_buffer_master "clkbuf_macro_$plain"]
    set macro_net [odb::dbNet_create $block "clk_macro_$plain"]
    $macro_net setSigType CLOCK
    [$buffer findITerm Y] connect $macro_net
    set pin_box [$iterm getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED

    set tap_buffer [odb::dbInst_create $block $tap_buffer_master "clkbuf_macro_${plain}_tap"]
    set feed_net [odb::dbNet_create $block "clk_macro_${plain}_feed"]
    $feed_net setSigType CLOCK
    [$tap_buffer findITerm Y] connect $feed_net
    [$buffer findITerm A] connect $feed_net
    set target [expr {$mean_arrival + $macro_clock_offset - $macro_clock_buffer_delay}]
    set tap [choose_tap $tree_nets $block clk [list [$pin_box xMin] [$pin_box yMin]] $target $reach $reach_limit]
    puts "cts: [$macro getName] from [$tap getName]\
      ([format %.1f [net_arrival $tap clk]] ps, aimed at [format %.1f $target] ps)"
    [$tap_buffer findITerm A] connect $tap
    $tap_buffer setLocation {*}[net_driver_location $tap $block clk]
    $tap_buffer setPlacementStatus PLACED
    lappend tap_buffers $tap_buffer
  }
  $iterm connect [[$buffer findITerm Y] getNet]
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each macro's delay behind its tap is now known, and its small buffer moves to the net that meets the
# offset best. A move changes the loads of shared nets, so the choice is made twice.
foreach pass {1 2} {
  foreach tap_buffer $tap_buffers {
    set input [$tap_buffer findITerm A]
    set macro_buffer {}
    foreach load [[[$tap_buffer findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        set macro_buffer [$load getInst]
      }
    }
    if {[llength $macro_gates] > 0} {
      set pin [latest_macro_pin $tap_buffer]
    } else {
      set pin {}
      foreach load [[[$macro_buffer findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal]} {
          set pin $load
        }
      }
    }
    set delay [expr {[slow_arrival [iterm_name $pin]] - [net_arrival [$input getNet] clk]}]
    set target [expr {$mean_arrival + $macro_clock_offset - $delay}]
    if {[llength $macro_gates] > 0} {
      set tap [choose_tap $tree_nets $block clk [$macro_buffer getLocation] $target $reach $reach_limit $reach_limit]
    } else {
      set tap [choose_tap $tree_nets $block clk [$macro_buffer getLocation] $target $reach $reach_limit]
    }
    if {$tap ne [$input getNet]} {
      puts "cts: [$tap_buffer getName] from [[$input getNet] getName] to [$tap getName]\
        ([format %.1f [net_arrival $tap clk]] ps, aimed at [format %.1f $target] ps, [format %.1f $delay] ps behind)"
      $input disconnect
      $input connect $tap
      $tap_buffer setLocation {*}[net_driver_location $tap $block clk]
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
foreach tap_buffer $tap_buffers {
  # Repair keeps both buffers as planned.
  $tap_buffer setDoNotTouch 1
  foreach load [[[$tap_buffer findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal]} {
      [$load getInst] setDoNotTouch 1
    }
  }
}
foreach gate $macro_gates {
  $gate setDoNotTouch 1
}

# Port budgets now count from the tree's mean arrival, so the constraints are read again.
read_sdc $flow_sdc_file
estimate_parasitics -placement
report_clock_skew > $cts_dir/clock_skew_before_repair.rpt

# Offsets as built, against the mean flop arrival after the moves: late at SS, early at FF. Only nets that
# drive buffers alone took a load, and no flop may move by more than the limit.
set mean_slow [mean_slow_arrival $flop_pins]
set mean_fast [mean_fast_arrival $flop_pins]
set largest_move 0.0
foreach pin $flop_pins {
  set move [expr {abs([get_property $pin arrival_max_rise] - [dict get $arrival_before [get_full_name $pin]])}]
  set largest_move [expr {max($largest_move, $move)}]
}
set offsets [open $cts_dir/clock_offsets.txt w]
puts $offsets "mean flop arrival [format %.1f $mean_slow] ps at SS, [format %.1f $mean_arrival] ps before the\
  moves; largest move of a flop [format %.1f $largest_move] ps; [format %.1f $mean_fast] ps at FF"
puts $offsets "pin offset_ss_ps offset_ff_ps (asked $macro_clock_offset ps at SS)"
foreach iterm $macro_clock_iterms {
  set pin [get_pins [iterm_name $iterm]]
  puts $offsets "[iterm_name $iterm] [format %+.1f [expr {[get_property $pin arrival_max_rise] - $mean_slow}]]\
    [format %+.1f [expr {[get_property $pin arrival_min_rise] - $mean_fast}]]"
}
close $offsets
puts [exec cat $cts_dir/clock_offsets.txt]
set late_pins {}
foreach iterm $macro_clock_iterms {
  if {[get_property [get_pins [iterm_name $iterm]] arrival_max_rise] >= $mean_slow} {
    lappend late_pins [iterm_name $iterm]
  }
}
if {[llength $late_pins] > 0} {
  error "clock offsets: [llength $late_pins] macro clock pins arrive after the mean flop arrival at SS: [lrange $late_pins 0 3]"
}
if {$largest_move > $flop_move_limit} {
  error "clock offsets: a flop moved by [format %.1f $largest_move] ps, over $flop_move_limit ps"
}

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
unset_dont_use $hold_buffer_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit {*}$hold_repair_options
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
