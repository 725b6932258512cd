source flow/settings.tcl
require_tool_options
set_thread_count $thread_count
source flow/read_corners.tcl
source flow/stage_procs.tcl
set stage_tag eco

# The start is release 1.1's final database of the same outline. Revision B takes the base's choice of
# scan chain places, so that both outlines keep one chain order.
set start_dir [setting_from_env ROP_ECO_START build/rop]
set stitch_file [setting_from_env ROP_ECO_STITCH ""]

read_db $start_dir/final/rop.odb
set ::clock_tree_built 1
read_sdc $flow_sdc_file
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $start_dir/final/rop.spef

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $build_dir/eco
set final_dir $build_dir/final
file mkdir $eco_dir $final_dir

# OBJECTS BY RTL NAME
read_registers

set state_flop [register u_coverage.alpha_to_coverage]
set state_clock_net [pin_net $state_flop CLK]
set lanes 0
while {[dict exists $registers "u_coverage.s1_covered\[$lanes\]"]} {
  incr lanes
}
if {$lanes != 8 && $lanes != 4} {
  error "eco: found $lanes coverage lanes"
}

# The state copy's reset gate drives alpha_to_coverage's D from STATE bit 113 and the reset.
set reset_gate [[net_driver [source_net [pin_net $state_flop D]]] getInst]
set bit_113 [pin_net [register "u_input.in_data\[113\]"] QN]
set data_inputs 0
set reset_inputs {}
foreach iterm [$reset_gate getITerms] {
  if {[$iterm isInputSignal]} {
    if {[source_net [$iterm getNet]] eq $bit_113} {
      incr data_inputs
    } else {
      lappend reset_inputs [$iterm getNet]
    }
  }
}
if {![string match NOR2* [[$reset_gate getMaster] getName]] || $data_inputs != 1 || [llength $reset_inputs] != 1} {
  error "eco: the state copy's reset gate [$reset_gate getName] is not NOR(~bit 113, reset)"
}
set reset_net [lindex $reset_inputs 0]
puts "eco: state clock [$state_clock_net getName], reset [$reset_net getName] through [$reset_gate getName]"

# PLANTED LIMITS
# Only the fault targets set these, so that the capacitance and fanout stops can be seen to fire.
if {[info exists ::env(ROP_FAULT_MAX_CAPACITANCE)]} {
  set_max_capacitance $::env(ROP_FAULT_MAX_CAPACITANCE) [current_design]
}
if {[info exists ::env(ROP_FAULT_MAX_FANOUT)]} {
  set_max_fanout $::env(ROP_FAULT_MAX_FANOUT) [current_design]
}

# TIMING BEFORE
proc slack_ps {pin_name min_max} {
  set pin [get_pins $pin_name]
  return [format %.1f [get_property $pin [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]]]
}

proc patch_ends {} {
  set ends {}
  for {set lane 0} {$lane < $::lanes} {incr lane} {
    lappend ends "[[register "u_coverage.s1_covered\[$lane\]"] getName]/D"
  }
  return $ends
}

set before [open $eco_dir/timing_before.txt w]
puts $before "setup_worst_slack_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $before "hold_worst_slack_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
foreach end [patch_ends] {
  puts $before "$end setup [slack_ps $end max] hold [slack_ps $end min]"
}
set electrical_before [dict create]
foreach kind {slew capacitance fanout} {
  dict set electrical_before $kind [sta::max_${kind}_violation_count]
  puts $before "max_${kind}_violations [dict get $electrical_before $kind]"
}
close $before

set slacks_before [endpoint_slacks]
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $eco_dir/setup_paths_before.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $eco_dir/hold_paths_before.rpt

# START STATE
# Every cell but fill keeps its master and place; the check after placement compares against this.
set fill_masters [concat [list $tap_cell] $fill_cells]
set start_places [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} {
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}

# PATCH
# The four registers of the sample disable mask are scan flops on the state copy's gated clock. A NOR
# gives each its D from STATE bits 116 to 119 and the reset, like the state copy's other registers, and
# an AND at each coverage lane's S1 register takes the disabled sample out of the lane's next coverage.
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set nor_master [$db findMaster NOR2x1_ASAP7_75t_R]
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set added_cells {}
set changed_nets {}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  lappend ::changed_nets $name
  return $net
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  lappend ::added_cells $name
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    if {[$old getName] ni $::changed_nets} {
      lappend ::changed_nets [$old getName]
    }
  }
  $iterm connect $net
  if {[$net getName] ni $::changed_nets} {
    lappend ::changed_nets [$net getName]
  }
}

set samples 4
set scan_enable_net [pin_net $state_flop SE]
for {set sample 0} {$sample < $samples} {incr sample} {
  # Placed first at the middle of the two lanes that the register gates.
  set lane_a [register "u_coverage.s1_covered\[$sample\]"]
  set lane_b [register "u_coverage.s1_covered\[[expr {$sample + $samples * ($lanes / $samples - 1)}]\]"]
  lassign [inst_center $lane_a] xa ya
  lassign [inst_center $lane_b] xb yb
  set x [expr {($xa + $xb) / 2.0}]
  set y [expr {($ya + $yb) / 2.0}]

  set flop [new_cell $flop_master "u_coverage.sample_disable\\\[$sample\\\]\$_SDFF_PP0_" $x $y]
  set next_net [new_net "eco12_disable_next_$sample"]
  set disabled_net [new_net "eco12_disable_n_$sample"]
  connect $flop CLK $state_clock_net
  connect $flop D $next_net
  connect $flop QN $disabled_net
  connect $flop SE $scan_enable_net
  set flop_by_sample($sample) $flop

  set gate [new_cell $nor_master "eco12_disable_reset_$sample" $x $y]
  connect $gate A [pin_net [register "u_input.in_data\[[expr {116 + $sample}]\]"] QN]
  connect $gate B $reset_net
  connect $gate Y $next_net
}

for {set lane 0} {$lane < $lanes} {incr lane} {
  set lane_flop [register "u_coverage.s1_covered\[$lane\]"]
  set coverage_net [pin_net $lane_flop D]
  lassign [inst_center $lane_flop] x y
  set gate [new_cell $and_master "eco12_covered_and_$lane" $x $y]
  set gated_net [new_net "eco12_covered_next_$lane"]
  connect $gate A $coverage_net
  connect $gate B [pin_net $flop_by_sample([expr {$lane % $samples}]) QN]
  connect $gate Y $gated_net
  connect $lane_flop D $gated_net
}

# SCAN
# Each new register joins a chain ahead of the chain's flop nearest to it, other than the chain's first.
# Only chains one flop short of the longest take one, so that the chains stay within one flop of each
# other. Revision B repeats the base's choice.
set chains [dict create]
set chain_file [open $start_dir/final/scan_chains.txt]
while {[gets $chain_file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 2} {
    dict lappend chains [lindex $words 0] [lindex $words 1]
  }
}
close $chain_file
set longest 0
dict for {chain flops} $chains {
  set longest [expr {max($longest, [llength $flops])}]
}

set stitches {}
if {$stitch_file ne ""} {
  set file [open $stitch_file]
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 3} {
      lappend stitches $words
    }
  }
  close $file
  if {[llength $stitches] != $samples} {
    error "eco: $stitch_file lists [llength $stitches] stitches, not $samples"
  }
} else {
  set taken {}
  for {set sample 0} {$sample < $samples} {incr sample} {
    lassign [inst_center $flop_by_sample($sample)] x y
    set best ""
    dict for {chain flops} $chains {
      if {[llength $flops] >= $longest || $chain in $taken} {
        continue
      }
      # A chain's first flop is left as it is, next to its scan_in port.
      foreach name [lrange $flops 1 end] {
        lassign [inst_center [$block findInst $name]] fx fy
        set distance [expr {hypot($fx - $x, $fy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $chain $name]
        }
      }
    }
    if {$best eq ""} {
      error "eco: no chain is short enough for sample $sample"
    }
    lappend taken [lindex $best 1]
    lappend stitches [list $sample [lindex $best 1] [lindex $best 2]]
  }
}

set stitch_out [open $eco_dir/stitch.txt w]
foreach stitch $stitches {
  lassign $stitch sample chain next_name
  set next_flop [$block findInst $next_name]
  if {$next_flop eq "NULL" || [lsearch -exact [dict get $chains $chain] $next_name] < 0} {
    error "eco: $next_name is not a flop of chain $chain"
  }
  set flop $flop_by_sample($sample)
  connect $flop SI [pin_net $next_flop SI]
  connect $next_flop SI [pin_net $flop QN]
  set flops [dict get $chains $chain]
  set position [lsearch -exact $flops $next_name]
  dict set chains $chain [linsert $flops $position [$flop getName]]
  puts $stitch_out [join $stitch " "]
}
close $stitch_out


# HOLD ON THE PATCH
# The new paths alone are repaired. Each end under the global route's hold margin at the fast corner gets a
# hold buffer at its pin, made larger or followed by another until the margin is met. New nets are timed by
# their pins alone here, and the new loads on the gated clock net delay its sinks by a little once routed.
proc patch_pins {} {
  set pins {}
  for {set sample 0} {$sample < $::samples} {incr sample} {
    lappend pins [list $::flop_by_sample($sample) D] [list $::flop_by_sample($sample) SI]
  }
  foreach stitch $::stitches {
    lappend pins [list [$::block findInst [lindex $stitch 2]] SI]
  }
  for {set lane 0} {$lane < $::lanes} {incr lane} {
    lappend pins [list [register "u_coverage.s1_covered\[$lane\]"] D]
  }
  return $pins
}

proc pin_slack {inst pin min_max} {
  return [expr {[get_property [get_pins "[$inst getName]/$pin"] [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]]}]
}

set hold_index 0
foreach inst [$block getInsts] {
  if {[regexp {^hold(\d+)$} [$inst getName] -> number]} {
    set hold_index [expr {max($hold_index, $number)}]
  }
}
set hold_masters {}
foreach name $hold_buffer_cells {
  lappend hold_masters [$db findMaster $name]
}
set hold_buffers {}
# Three of the largest hold buffers add over 100 ps at FF, where the patch needs one of the smallest. An
# end still short after them needs another fix, so the stage stops there.
set hold_buffers_per_end 3
foreach end [patch_pins] {
  lassign $end inst pin
  set slack [pin_slack $inst $pin min]
  set end_buffers 0
  while {$slack < $route_hold_margin} {
    if {$end_buffers == $hold_buffers_per_end} {
      error "eco: [$inst getName]/$pin hold slack [format %.1f $slack] ps is under the margin of\
        $route_hold_margin ps after $hold_buffers_per_end hold buffers"
    }
    incr end_buffers
    incr hold_index
    set buffer_name hold$hold_index
    lassign [inst_center $inst] x y
    set buffer [new_cell [lindex $hold_masters 0] $buffer_name $x $y]
    set buffered_net [new_net "${buffer_name}_net"]
    connect $buffer A [pin_net $inst $pin]
    connect $buffer Y $buffered_net
    connect $inst $pin $buffered_net
    lappend hold_buffers $buffer_name
    foreach master [lrange $hold_masters 1 end] {
      set slack [pin_slack $inst $pin min]
      if {$slack >= $route_hold_margin} {
        break
      }
      $buffer swapMaster $master
    }
    set slack [pin_slack $inst $pin min]
    puts "eco: [$inst getName]/$pin hold slack [format %.1f $slack] ps after $buffer_name [[$buffer getMaster] getName]"
  }
}

# PLACEMENT
# Only the new cells move to free sites. Fill within 6 um of them is taken out, and put back after routing.
set window 6.0
set new_places [lmap name $added_cells {inst_center [$block findInst $name]}]
set removed_fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    lassign [inst_center $inst] x y
    foreach place $new_places {
      if {abs($x - [lindex $place 0]) < $window && abs($y - [lindex $place 1]) < $window} {
        lappend removed_fill [$inst getName]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
}

global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set moved {}
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend moved "$name removed"
  } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    lappend moved "$name moved or resized"
  }
}
if {[llength $moved] > 0} {
  error "eco: [llength $moved] cells of the start changed: [lrange $moved 0 4]"
}

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again.
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $eco_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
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

# CHAIN FILE
# The chain file is traced from the patched database, through the buffers on the scan paths, and must
# give the planned order.
trace_chains $chains $eco_dir/scan_chains.txt

# CHANGE LIST
set changes [open $eco_dir/change_list.txt w]
foreach name $added_cells {
  set inst [$block findInst $name]
  lassign [inst_center $inst] x y
  puts $changes "cell added [$inst getName] [[$inst getMaster] getName] [format {%.3f %.3f} $x $y]"
}
foreach name $changed_nets {
  puts $changes "net routed $name"
}
foreach name $removed_fill {
  puts $changes "fill removed $name"
}
close $changes

# SAVE
write_db $final_dir/rop.odb
write_def $final_dir/rop.def
write_verilog -remove_cells $fill_masters $final_dir/rop.v
write_sdc $final_dir/rop.sdc
file copy -force $eco_dir/scan_chains.txt $final_dir/scan_chains.txt

# TIMING AFTER
# The timer keeps the start's parasitics after an extraction, so the new ones are read back.
extract_parasitics -ext_model_file $extraction_rules
write_spef $final_dir/rop.spef
read_spef $final_dir/rop.spef
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $final_dir/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $final_dir/hold_paths.rpt
report_clock_skew > $final_dir/clock_skew.rpt
set after [open $eco_dir/timing_after.txt w]
puts $after "setup_worst_slack_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $after "hold_worst_slack_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
set missed {}
foreach end [patch_pins] {
  lassign $end inst pin
  set setup [pin_slack $inst $pin max]
  set hold [pin_slack $inst $pin min]
  puts $after "[$inst getName]/$pin setup [format %.1f $setup] hold [format %.1f $hold]"
  if {$setup < 0 || $hold < 0} {
    lappend missed "[$inst getName]/$pin"
  }
}
foreach kind {slew capacitance fanout} {
  set count [sta::max_${kind}_violation_count]
  puts $after "max_${kind}_violations $count"
  if {$count > [dict get $electrical_before $kind]} {
    lappend missed "max $kind ($count violations)"
  }
}
foreach {kind slack} [list setup [sta::worst_slack_cmd max] hold [sta::worst_slack_cmd min]] {
  if {$slack < 0} {
    lappend missed "the design's worst $kind slack"
  }
}
close $after

# Every other end whose setup or hold slack moved by over 5 ps is listed, for the record to explain.
set patch_ends [lmap end [patch_pins] {string map {\\ {}} "[[lindex $end 0] getName]/[lindex $end 1]"}]
set moved [list_moved_ends $eco_dir/slack_changes.txt $slacks_before $patch_ends patch]
puts "eco: $moved ends outside the patch moved by over 5 ps ($eco_dir/slack_changes.txt)"
puts [exec cat $eco_dir/timing_before.txt $eco_dir/timing_after.txt]
if {[llength $missed] > 0} {
  error "eco: the patch misses timing at $missed"
}
