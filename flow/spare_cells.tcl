source flow/settings.tcl
require_tool_options
set_thread_count $thread_count
source flow/read_corners.tcl
source flow/stage_procs.tcl
set stage_tag spare
source [setting_from_env ROP_SPARE_PLAN flow/spare_plan.tcl]

# The start is release 1.2's final database of the same outline.
set start_dir [setting_from_env ROP_SPARE_START build/rop_eco]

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
set spare_dir $build_dir/spare
set final_dir $build_dir/final
file mkdir $spare_dir $final_dir

# PLANTED LIMITS
# Only the fault targets set these, so that the electrical stops can be seen to fire.
if {[info exists ::env(ROP_FAULT_MAX_SLEW)]} {
  set_max_transition $::env(ROP_FAULT_MAX_SLEW) [current_design]
}
if {[info exists ::env(ROP_FAULT_MAX_CAPACITANCE)]} {
  set_max_capacitance $::env(ROP_FAULT_MAX_CAPACITANCE) [current_design]
}
if {[info exists ::env(ROP_FAULT_MAX_FANOUT)]} {
  set_max_fanout $::env(ROP_FAULT_MAX_FANOUT) [current_design]
}

# TIMING BEFORE
set before [open $spare_dir/timing_before.txt w]
puts $before "setup_worst_slack_ps [worst_slack_ps max]"
puts $before "hold_worst_slack_ps [worst_slack_ps min]"
set electrical_before [dict create]
foreach kind {slew capacitance fanout} {
  dict set electrical_before $kind [sta::max_${kind}_violation_count]
  puts $before "max_${kind}_violations [dict get $electrical_before $kind]"
}
close $before
set slacks_before [endpoint_slacks]

# START STATE
set fill_masters [concat [list $tap_cell] $fill_cells]
set start_places [dict create]
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    error "spare: the start already holds [$inst getName]"
  }
  if {[[$inst getMaster] getName] ni $fill_masters} {
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}

# STANDARD-CELL AREA
# Rows stop at the macro halos. Rows across the whole core form the band above the macros, and the rows
# of one x extent below it form a channel.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set channels [dict create]
set band_bottom ""
set band_top ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {abs($x0 - $core_left) < 1e-3 && abs($x1 - $core_right) < 1e-3} {
    set band_bottom [expr {$band_bottom eq "" ? $y0 : min($band_bottom, $y0)}]
    set band_top [expr {$band_top eq "" ? $y1 : max($band_top, $y1)}]
    continue
  }
  set key [format "%.3f %.3f" $x0 $x1]
  if {[dict exists $channels $key]} {
    lassign [dict get $channels $key] low high
    dict set channels $key [list [expr {min($low, $y0)}] [expr {max($high, $y1)}]]
  } else {
    dict set channels $key [list $y0 $y1]
  }
}
if {$band_bottom eq ""} {
  error "spare: no row spans the core"
}
set channel_keys [lsort -real -index 0 [dict keys $channels]]
if {[llength $channel_keys] != [llength $spare_channel_clusters]} {
  error "spare: found [llength $channel_keys] channels beside the macros, the plan has [llength $spare_channel_clusters]"
}

set regions {}
foreach key $channel_keys count $spare_channel_clusters {
  lassign $key x0 x1
  lassign [dict get $channels $key] y0 y1
  if {$y1 > $band_bottom + 1e-3} {
    error "spare: the channel at x $x0 to $x1 reaches above the band's first row"
  }
  lappend regions [list channel $x0 $y0 $x1 $band_bottom 1 $count]
}
lassign $spare_band_grid columns rows
lappend regions [list band $core_left $band_bottom $core_right $band_top $columns $rows]

# CLUSTER TARGETS
# Each cluster stands at the centre of its share of a region. Channels count from the south, the band
# row by row from the south and west to east.
set targets {}
set grid_report [open $spare_dir/grid.txt w]
foreach region $regions {
  lassign $region kind x0 y0 x1 y1 columns rows
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set farthest [expr {$width / (2.0 * $columns) + $height / (2.0 * $rows)}]
  puts $grid_report [format "%s x %.3f to %.3f y %.3f to %.3f grid %d x %d farthest %.2f um" \
    $kind $x0 $x1 $y0 $y1 $columns $rows $farthest]
  if {$farthest > $spare_reach} {
    close $grid_report
    error "spare: a $kind region of [format %.1f $width] x [format %.1f $height] um with $columns x $rows clusters\
      leaves points [format %.2f $farthest] um from a target, over $spare_reach um"
  }
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend targets [list [expr {$x0 + ($column + 0.5) * $width / $columns}] [expr {$y0 + ($row + 0.5) * $height / $rows}]]
    }
  }
}
close $grid_report
puts "spare: [llength $targets] clusters"

# FILL
set removed_fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach target $targets {
      if {abs($x - [lindex $target 0]) < $spare_fill_window && abs($y - [lindex $target 1]) < $spare_fill_window} {
        lappend removed_fill [$inst getName]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
}

global_route -start_incremental

# SPARES
# Every cluster has its own tie cells, so no tie net crosses from one cluster to another.
set added_cells {}
set tie_nets {}

proc new_cell {master_name name x y} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare: no cell $master_name in the libraries"
  }
  set inst [odb::dbInst_create $::block $master $name]
  set half_width [expr {[$master getWidth] / 2}]
  $inst setLocation [expr {round($x * $::dbu) - $half_width}] [expr {round($y * $::dbu)}]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  lappend ::added_cells $name
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  lappend ::tie_nets $name
  return $net
}

set cluster 0
foreach target $targets {
  lassign $target x y
  set id [format %02d $cluster]
  set tie_net(0) [new_net ${spare_prefix}${id}_low]
  set tie_net(1) [new_net ${spare_prefix}${id}_high]
  [[new_cell $spare_tie_low ${spare_prefix}${id}_tielo $x $y] findITerm L] connect $tie_net(0)
  [[new_cell $spare_tie_high ${spare_prefix}${id}_tiehi $x $y] findITerm H] connect $tie_net(1)
  foreach entry $spare_mix {
    lassign $entry kind master_name count levels
    for {set index 0} {$index < $count} {incr index} {
      set inst [new_cell $master_name ${spare_prefix}${id}_${kind}_$index $x $y]
      foreach {pin level} $levels {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          error "spare: $master_name has no pin $pin"
        }
        $iterm connect $tie_net($level)
      }
    }
  }
  incr cluster
}

# TIE CHECK
# Every signal input of a spare takes a tie cell of its own cluster.
set floating {}
foreach name $added_cells {
  set inst [$block findInst $name]
  regexp "^${spare_prefix}(\\d+)_" $name -> id
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set pin "$name/[[$iterm getMTerm] getName]"
    if {$net eq "NULL"} {
      lappend floating "$pin open"
    } elseif {[$net getName] ni [list ${spare_prefix}${id}_low ${spare_prefix}${id}_high]} {
      lappend floating "$pin on [$net getName]"
    }
  }
}
if {[llength $floating] > 0} {
  error "spare: [llength $floating] spare inputs are not tied in their cluster: [lrange $floating 0 4]"
}

# PLACEMENT
# Only the spares move, into free sites near their targets.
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
  error "spare: [llength $moved] cells of the start changed: [lrange $moved 0 4]"
}

# ROUTING
# The router's repair passes also move the wires of about 70 neighbours of the new pins. Holding the other
# wiring fixed, giving it way last, or choosing emptier spots did not lower that (run r17).
global_connect
global_route -end_incremental
detailed_route -output_drc $spare_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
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

# SPARE LIST
set spread 0.0
set list_file [open $spare_dir/spare_list.txt w]
puts $list_file "# spare cells of rop, written by flow/spare_cells.tcl"
puts $list_file "# instance cell x_um y_um orient cluster target_x_um target_y_um inputs"
foreach name $added_cells {
  set inst [$block findInst $name]
  regexp "^${spare_prefix}(\\d+)_" $name -> id
  lassign [lindex $targets [scan $id %d]] target_x target_y
  lassign [inst_center $inst] x y
  set spread [expr {max($spread, abs($x - $target_x) + abs($y - $target_y))}]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set level [expr {[[$iterm getNet] getName] eq "${spare_prefix}${id}_high" ? 1 : 0}]
      lappend inputs "[[$iterm getMTerm] getName]=$level"
    }
  }
  puts $list_file [format "%s %s %.3f %.3f %s %s %.3f %.3f %s" $name [[$inst getMaster] getName] $x $y \
    [$inst getOrient] $id $target_x $target_y [expr {[llength $inputs] ? [join $inputs ,] : "-"}]]
}
close $list_file
puts [format "spare: %d cells in %d clusters, at most %.2f um from their targets" [llength $added_cells] \
  [llength $targets] $spread]

set changes [open $spare_dir/change_list.txt w]
foreach name $added_cells {
  set inst [$block findInst $name]
  lassign [inst_center $inst] x y
  puts $changes "cell added $name [[$inst getMaster] getName] [format {%.3f %.3f} $x $y]"
}
foreach name $tie_nets {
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
file copy -force $start_dir/final/scan_chains.txt $final_dir/scan_chains.txt

# TIMING AFTER
# The timer keeps the start's parasitics after an extraction, so the new ones are read back.
extract_parasitics -ext_model_file $extraction_rules
write_spef $final_dir/rop.spef
read_spef $final_dir/rop.spef
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $final_dir/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $final_dir/hold_paths.rpt
report_clock_skew > $final_dir/clock_skew.rpt

set missed {}
set after [open $spare_dir/timing_after.txt w]
foreach kind {setup hold} min_max {max min} {
  set slack [worst_slack_ps $min_max]
  puts $after "${kind}_worst_slack_ps $slack"
  if {$slack < 0} {
    lappend missed "the design's worst $kind slack ($slack ps)"
  }
}
foreach kind {slew capacitance fanout} {
  set count [sta::max_${kind}_violation_count]
  puts $after "max_${kind}_violations $count"
  if {$count > [dict get $electrical_before $kind]} {
    lappend missed "max $kind ($count violations, [dict get $electrical_before $kind] before)"
  }
}
close $after

# Every end whose setup or hold slack moved by over 5 ps is listed, for the record to explain.
set changes [open $spare_dir/slack_changes.txt w]
set moved 0
dict for {end slacks} [endpoint_slacks] {
  if {![dict exists $slacks_before $end]} {
    puts $changes "$end new end"
    incr moved
    continue
  }
  foreach kind {setup hold} before [dict get $slacks_before $end] value $slacks {
    # Ends without a check of this kind read as infinite.
    if {![string is double -strict $value] || ![string is double -strict $before]
        || abs($value) > 1e20 || abs($before) > 1e20} {
      if {$value ne $before} {
        puts $changes "$end $kind $before to $value"
        incr moved
      }
    } elseif {abs($value - $before) > 5.0} {
      puts $changes [format "%s %s %.1f to %.1f ps" $end $kind $before $value]
      incr moved
    }
  }
}
close $changes
puts "spare: $moved end slacks moved by over 5 ps ($spare_dir/slack_changes.txt)"
puts [exec cat $spare_dir/timing_before.txt $spare_dir/timing_after.txt]
if {[llength $missed] > 0} {
  error "spare: the layout with spares misses [join $missed {, }]"
}
