source flow/settings.tcl
source flow/port_buffers.tcl
set_thread_count $thread_count

read_db $build_dir/pdn/rop_pdn.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $macro_lib

tee -variable sdc_log [list read_sdc $sdc_file]
if {[regexp -line {^.*(not found|does nothing).*$} $sdc_log bad_line]} {
  error "constraints name objects that do not exist: $bad_line"
}
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set place_dir $build_dir/place
file mkdir $place_dir

# STITCHED NETLIST
# A netlist stitched in an earlier run (revision B) keeps its chains, so their order is traced before
# placement repair can buffer them, and its port and scan_out buffers stay as they are.
proc stitched_flops {block} {
  set flops {}
  set stitched 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
      if {[[$inst findITerm SI] getNet] ne "NULL"} {
        incr stitched
      }
    }
  }
  return [list $flops $stitched]
}

lassign [stitched_flops $block] scan_flops stitched
if {$stitched == [llength $scan_flops]} {
  set chain_report [open $place_dir/scan_chains.txt w]
  set traced 0
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while 1 {
      set next {}
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ([string match scan_out_buffer_* [[$iterm getInst] getName]] && $pin eq "A")} {
          lappend next $iterm
        }
      }
      if {[llength $next] != 1} {
        error "chain $chain: [llength $next] scan loads on net [$net getName]"
      }
      set inst [[lindex $next 0] getInst]
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        break
      }
      puts $chain_report "$chain [$inst getName]"
      incr traced
      set net [[$inst findITerm QN] getNet]
    }
    if {[$inst getName] ne "scan_out_buffer_$chain"} {
      error "chain $chain ends at [$inst getName], not at scan_out_buffer_$chain"
    }
  }
  close $chain_report
  if {$traced != [llength $scan_flops]} {
    error "the chains hold $traced of [llength $scan_flops] scan flops"
  }
  puts "scan: $traced flops traced in $scan_chain_count chains"
  foreach inst [$block getInsts] {
    if {[string match port_buffer_* [$inst getName]] || [string match scan_out_buffer_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density {*}$place_options

# A cell whose outputs drive nothing is removed, and so is each driver that it leaves unloaded.
proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach driver $drivers {
        remove_unloaded $driver
      }
    }
  }
}

# PORT BUFFERS
# An input that reaches logic other than a register gets a buffer of its own next to its pin.
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  set net [$bterm getNet]
  set logic_loads 0
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isSequential]} {
      incr logic_loads
    }
  }
  if {$logic_loads == 0} {
    continue
  }
  set port_name [$bterm getName]
  set plain_name [string map {[ _ ] ""} $port_name]

  # A netlist stitched in an earlier run (revision B) brings its port buffers along.
  set buffer [$block findInst "port_buffer_$plain_name"]
  if {$buffer ne "NULL"} {
    set pin_box [$bterm getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    continue
  }
  insert_port_buffer $block $bterm $port_buffer_master
  puts "place: input $port_name reaches logic, buffered"
}

# SCAN CHAINS
# Groups flops by their clock net, orders the groups by mean height and each
# group's flops by height, both in the given direction.
proc by_clock_gate {entries direction} {
  set groups [dict create]
  foreach entry $entries {
    dict lappend groups [lindex $entry 4] $entry
  }
  set keyed {}
  dict for {clock members} $groups {
    set height_sum 0
    foreach member $members {
      incr height_sum [lindex $member 1]
    }
    lappend keyed [list [expr {$height_sum / [llength $members]}] $clock $members]
  }
  set order {}
  foreach group [lsort -integer $direction -index 0 [lsort -index 1 $keyed]] {
    lappend order {*}[lsort -integer $direction -index 1 [lsort -index 2 [lindex $group 2]]]
  }
  return $order
}

lassign [stitched_flops $block] scan_flops stitched
if {$stitched == 0} {
  # Flops split into strips west to east by count, so chain lengths differ by one
  # at most. Each chain runs down the west half of its strip and back up the
  # east half, from its scan_in pin to its scan_out pin on the north edge.
  # Within a half, the flops of one clock gate follow each other, so that few
  # shift paths cross between gated branches, whose skew needs hold buffers.
  set located {}
  foreach inst $scan_flops {
    set box [$inst getBBox]
    set clock_net [[$inst findITerm CLK] getNet]
    lappend located [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [$inst getName] $inst [$clock_net getName]]
  }
  set located [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $located]]]
  set flop_count [llength $located]
  set base_length [expr {$flop_count / $scan_chain_count}]
  set longer_chains [expr {$flop_count % $scan_chain_count}]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  set chain_report [open $place_dir/scan_chains.txt w]
  set start 0
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {$base_length + ($chain < $longer_chains ? 1 : 0)}]
    set strip [lrange $located $start [expr {$start + $length - 1}]]
    incr start $length
    set middle [lindex [lsort -integer [lmap entry $strip {lindex $entry 0}]] [expr {$length / 2}]]
    set down {}
    set up {}
    foreach entry $strip {
      if {[lindex $entry 0] < $middle} {
        lappend down $entry
      } else {
        lappend up $entry
      }
    }
    set order [concat [by_clock_gate $down -decreasing] [by_clock_gate $up -increasing]]

    set scan_in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$scan_in_net eq "NULL"} {
      error "scan_in\[$chain\] has no net"
    }
    set previous_net $scan_in_net
    foreach entry $order {
      set inst [lindex $entry 3]
      [$inst findITerm SI] connect $previous_net
      set output [$inst findITerm QN]
      set previous_net [$output getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]_qn"]
        $output connect $previous_net
      }
      puts $chain_report "$chain [$inst getName]"
    }

    # The RTL ties scan_out low; the tie and its port buffer give way to a buffer from the last flop.
    set scan_out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$scan_out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        remove_unloaded $driver
      }
    }
    set last_inst [lindex $order end 3]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $scan_out_net
    set box [$last_inst getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
  close $chain_report
  puts "scan: $flop_count flops in $scan_chain_count chains of $base_length to [expr {$base_length + ($longer_chains > 0)}]"
} elseif {$stitched != [llength $scan_flops]} {
  error "$stitched of [llength $scan_flops] scan flops are stitched"
} else {
  puts "scan: chains kept as stitched"
}

# The stitched netlist is the start of revision B.
write_verilog -remove_cells [list $tap_cell] $place_dir/rop_stitched.v

# REPAIR
estimate_parasitics -placement
repair_design

# scan_en must reach its 3,500 loads through a buffer tree.
set scan_enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
if {$scan_enable_loads > $scan_enable_max_fanout} {
  error "scan_en drives $scan_enable_loads pins directly"
}

# DETAILED PLACEMENT
detailed_placement
global_connect
check_placement

# Every supply pin, the new buffers' too, must sit on its net.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# TIMING AT SS
estimate_parasitics -placement
tee -variable setup_log { check_setup -verbose }
if {[string match "*Warning*" $setup_log]} {
  error "the constraints leave gaps:\n$setup_log"
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $place_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $place_dir/hold_paths.rpt
set worst_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set total_negative [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set summary [open $place_dir/timing_summary.txt w]
puts $summary "corner SS"
puts $summary "wns_ps [format %.1f [expr {min(0.0, $worst_slack)}]]"
puts $summary "tns_ps [format %.1f $total_negative]"
puts $summary "worst_slack_ps [format %.1f $worst_slack]"
puts $summary "cells [llength [$block getInsts]]"
close $summary
puts [exec cat $place_dir/timing_summary.txt]

# SAVE
write_db $place_dir/rop_placed.odb
write_def $place_dir/rop_placed.def
write_verilog -remove_cells [list $tap_cell] $place_dir/rop_placed.v
