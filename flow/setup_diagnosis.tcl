# Setup diagnosis of a layout at the slow corner: every end under 50 ps by path class, and the worst paths
# with their logic levels, cell and wire delay and Vt mix.
#
# Classes, the first that fits: clock_gate (ends at a clock gate's enable), port (starts or ends at a port), macro_read (starts at a register file read
# register or macro), depth_add (ends at the plane's sample depth), plane_offset (ends at the plane's
# offsets), forward (ends in the forwarding unit), tag (ends in the tag unit), then the unit of the end.
source flow/settings.tcl
set_thread_count $thread_count

set diagnosis_dir [setting_from_env ROP_DIAGNOSIS_DIR $build_dir/setup_diagnosis]
set diagnosis_db [setting_from_env ROP_DIAGNOSIS_DB $build_dir/place/rop_placed.odb]
set diagnosis_spef [setting_from_env ROP_DIAGNOSIS_SPEF none]
set path_count [setting_from_env ROP_DIAGNOSIS_PATHS 10]
file mkdir $diagnosis_dir

read_db $diagnosis_db
foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $macro_lib
# Before the tree the clock is ideal; after it, propagated (ROP_DIAGNOSIS_CLOCK).
set block [ord::get_db_block]
set ::clock_tree_built [expr {[setting_from_env ROP_DIAGNOSIS_CLOCK ideal] eq "propagated"}]
read_sdc $sdc_file
source $rc_script
if {$diagnosis_spef eq "none"} {
  estimate_parasitics -placement
} else {
  read_spef $diagnosis_spef
}

proc path_class {start end} {
  if {[string match */ENA $end]} {
    return clock_gate
  }
  set start_port [expr {[string first / $start] < 0}]
  set end_port [expr {[string first / $end] < 0}]
  if {$start_port || $end_port} {
    return port
  }
  if {[regexp {^u_(zs|color)_b[01]_h[01][./]} $start]} {
    return macro_read
  }
  if {[string match u_plane.sample_depth* $end]} {
    return depth_add
  }
  if {[string match u_plane.* $end]} {
    return plane_offset
  }
  if {[string match u_forward.* $end]} {
    return forward
  }
  if {[string match u_tag.* $end]} {
    return tag
  }
  if {[regexp {^(g_lane\[[0-9]+\]\.u_lane|u_[a-z_]+)} $end -> unit]} {
    regsub {\[[0-9]+\]} $unit {} unit
    return $unit
  }
  return other
}

proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
    return [dict get {L LVT R RVT SL SLVT} $flavor]
  }
  return macro
}

# ENDS BY CLASS
set counts [dict create]
set ends_out [open $diagnosis_dir/ends.txt w]
puts $ends_out "# end start class slack_ps"
set total_negative 0.0
set worst 1e9
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e20} {
    continue
  }
  set worst [expr {min($worst, $slack)}]
  if {$slack >= 50} {
    continue
  }
  set end [get_full_name $pin]
  set path [lindex [find_timing_paths -to $end -path_delay max] 0]
  set start [get_full_name [get_property $path startpoint]]
  set class [path_class $start $end]
  if {![dict exists $counts $class]} {
    dict set counts $class {0 0 1e9}
  }
  lassign [dict get $counts $class] under_zero under_fifty least
  incr under_fifty
  if {$slack < 0} {
    incr under_zero
    set total_negative [expr {$total_negative + $slack}]
  }
  dict set counts $class [list $under_zero $under_fifty [expr {min($least, $slack)}]]
  puts $ends_out [format "%s %s %s %.1f" $end $start $class $slack]
}
close $ends_out

set summary [open $diagnosis_dir/classes.txt w]
puts $summary "# database $diagnosis_db, parasitics [expr {$diagnosis_spef eq "none" ? "placement estimate" : $diagnosis_spef}],\
  clock [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
puts $summary [format "worst setup slack %.1f ps, TNS %.1f ps" $worst $total_negative]
puts $summary [format "%-16s %8s %8s %10s" class "< 0" "< 50" "least ps"]
foreach class [lsort [dict keys $counts]] {
  lassign [dict get $counts $class] under_zero under_fifty least
  puts $summary [format "%-16s %8d %8d %10.1f" $class $under_zero $under_fifty $least]
}
close $summary

# WORST PATHS
# One path per end, the worst ends first. A cell's delay runs from its input pin to its output pin, and a
# wire's from a driver to the next input pin.
set paths_out [open $diagnosis_dir/worst_paths.txt w]
puts $paths_out [format "%-8s %6s %8s %8s %8s  %-24s %s" slack levels cell_ps wire_ps start_ps "Vt (LVT/RVT/SLVT)" "start -> end"]
foreach path [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1] {
  set points [get_property $path points]
  set levels 0
  set cell_delay 0.0
  set wire_delay 0.0
  set vts {LVT 0 RVT 0 SLVT 0 macro 0}
  set previous ""
  set first_arrival [get_property [lindex $points 0] arrival]
  foreach point $points {
    set pin_name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set this_inst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
      set last_inst [string range $previous_pin 0 [expr {[string last / $previous_pin] - 1}]]
      if {$this_inst eq $last_inst && $this_inst ne ""} {
        set cell_delay [expr {$cell_delay + $arrival - $previous_arrival}]
        incr levels
        set inst [$block findInst $this_inst]
        if {$inst ne "NULL"} {
          dict incr vts [vt_of [[$inst getMaster] getName]]
        }
      } else {
        set wire_delay [expr {$wire_delay + $arrival - $previous_arrival}]
      }
    }
    set previous [list $pin_name $arrival]
  }
  puts $paths_out [format "%-8.1f %6d %8.1f %8.1f %8.1f  %-24s %s -> %s" [get_property $path slack] $levels \
    $cell_delay $wire_delay $first_arrival "[dict get $vts LVT]/[dict get $vts RVT]/[dict get $vts SLVT]" \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $paths_out
report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded -fields {slew cap fanout} \
  > $diagnosis_dir/worst_paths.rpt
puts [exec cat $diagnosis_dir/classes.txt]
puts [exec cat $diagnosis_dir/worst_paths.txt]
