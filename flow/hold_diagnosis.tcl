# Hold diagnosis of a routed layout: what each hold buffer protects, and the hold paths before repair.
#
# Part 1 reads the final database with its extraction, takes for each hold buffer (instances named hold*)
# the worst early path through it at the fast corner, and counts the buffers by the group of that path.
# Part 2 takes the hold buffers out, times the layout again on placement estimates, and lists every end
# under the hold margin by group, with the worst path of each group in full. The flow's constraints are
# used, in which scan_en is free, so that shift paths are timed as the repair saw them.
#
# Groups: shift (ends at a scan input pin or scan_out, or starts at scan_in), scan_en (starts at the scan
# enable port, timed by the flow only, since both modes hold it constant), west (starts at a west input
# port), other_input (starts at another input port), macro (ends at a register file macro pin), output
# (ends at an output port), reg2reg (register to register in func).
source flow/settings.tcl
set_thread_count $thread_count
source flow/read_corners.tcl

set diagnosis_dir [setting_from_env ROP_DIAGNOSIS_DIR $build_dir/hold_diagnosis]
file mkdir $diagnosis_dir
set diagnosis_db [setting_from_env ROP_DIAGNOSIS_DB $build_dir/final/rop.odb]
set diagnosis_spef [setting_from_env ROP_DIAGNOSIS_SPEF $build_dir/final/rop.spef]
read_db $diagnosis_db
set ::clock_tree_built 1
read_sdc $flow_sdc_file
source $rc_script
# A layout before extraction is timed on placement estimates (ROP_DIAGNOSIS_SPEF=none).
if {$diagnosis_spef eq "none"} {
  estimate_parasitics -placement
} else {
  read_spef $diagnosis_spef
}

set block [ord::get_db_block]
set groups {shift scan_en west other_input macro output reg2reg}

proc pin_master {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return ""
  }
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "hold_diagnosis: no instance for pin $name"
  }
  return [[$inst getMaster] getName]
}

proc path_group {start end} {
  set is_start_port [expr {[string first / $start] < 0}]
  set is_end_port [expr {[string first / $end] < 0}]
  if {[string match */SI $end] || [string match scan_out* $end] || [string match scan_in* $start]} {
    return shift
  }
  if {$is_start_port && $start eq "scan_en"} {
    return scan_en
  }
  if {$is_start_port && [string match w_* $start]} {
    return west
  }
  if {$is_start_port && $start ne "clk"} {
    return other_input
  }
  if {!$is_end_port && [pin_master $end] eq $::macro_master} {
    return macro
  }
  if {$is_end_port} {
    return output
  }
  return reg2reg
}

# PART 1: HOLD BUFFERS BY WHAT THEY PROTECT
foreach group $groups {
  set buffers($group) 0
  set buffer_area($group) 0.0
}
set buffers(unconstrained) 0
set buffer_area(unconstrained) 0.0
set hold_insts {}
set table [open $diagnosis_dir/hold_buffers.tsv w]
puts $table "buffer\tmaster\tgroup\tslack_ps\tstartpoint\tendpoint"
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  lappend hold_insts $inst
  set name [$inst getName]
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set paths [find_timing_paths -path_delay min -corner fast -through [get_pins $name/A] \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    set group unconstrained
    set slack ""
    set start ""
    set end ""
  } else {
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [format %.1f [get_property $path slack]]
    set group [path_group $start $end]
  }
  incr buffers($group)
  set buffer_area($group) [expr {$buffer_area($group) + $area}]
  puts $table "$name\t[$master getName]\t$group\t$slack\t$start\t$end"
}
close $table

set summary [open $diagnosis_dir/hold_buffers_by_group.txt w]
puts $summary "group buffers area_um2"
foreach group [concat $groups unconstrained] {
  puts $summary "$group $buffers($group) [format %.2f $buffer_area($group)]"
}
puts $summary "total [llength $hold_insts]"
close $summary
puts [exec cat $diagnosis_dir/hold_buffers_by_group.txt]

# PART 2: HOLD PATHS BEFORE REPAIR
# Every hold buffer is taken out; wires are then estimated from the placement for the whole layout.
remove_buffers $hold_insts
estimate_parasitics -placement
set ends [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
  -group_path_count 1000000 -endpoint_path_count 1]
foreach group $groups {
  set count($group) 0
  set need($group) 0.0
  set worst($group) ""
}
set table [open $diagnosis_dir/hold_ends_before_repair.tsv w]
puts $table "group\tslack_ps\tstartpoint\tendpoint"
foreach path $ends {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set group [path_group $start $end]
  incr count($group)
  set need($group) [expr {$need($group) + $hold_margin - $slack}]
  if {$worst($group) eq "" || $slack < [lindex $worst($group) 0]} {
    set worst($group) [list $slack $start $end]
  }
  puts $table "$group\t[format %.1f $slack]\t$start\t$end"
}
close $table

set summary [open $diagnosis_dir/hold_ends_before_repair.txt w]
puts $summary "group ends_under_margin delay_needed_ps worst_slack_ps"
foreach group $groups {
  set worst_slack [expr {$worst($group) eq "" ? "-" : [format %.1f [lindex $worst($group) 0]]}]
  puts $summary "$group $count($group) [format %.0f $need($group)] $worst_slack"
}
puts $summary "total [llength $ends]"
close $summary
puts [exec cat $diagnosis_dir/hold_ends_before_repair.txt]

set report $diagnosis_dir/worst_paths_before_repair.rpt
file delete $report
foreach group $groups {
  if {$worst($group) eq ""} {
    continue
  }
  lassign $worst($group) slack start end
  set from [expr {[string first / $start] < 0 ? [get_ports $start] : [get_pins $start]}]
  set to [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
  set out [open $report a]
  puts $out "\n#### group $group: worst hold path before repair"
  close $out
  report_checks -path_delay min -corner fast -from $from -to $to -format full_clock_expanded \
    -fields {slew cap input_pin} -digits 1 >> $report
}
