set top $env(TOP)
set out $env(SYNTH_DIR)

# LIBRARIES
# The first Liberty file sets the units (ps, fF), so the standard cells go ahead of the macro.
foreach library [concat $env(CELL_LIBS) $env(MACRO_LIBS)] {
  read_liberty $library
}
read_lef {*}$env(LEFS)
flow_source $env(RC_FILE)

set_thread_count $env(THREADS)

# CELLS
# Flops stay DFFHQNx1 to x3 in LVT, which the scan swap turns into SDFH. DFFHQx4 has no scan twin.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# REGISTERS
# Registers keep their names and stored polarity, and none is merged, so sign-off can follow them from the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# DESIGN
# Module borders stay only to count cells by module. Logic is still optimised across them.
set_keep_hierarchy -all -across
set source_options {}
foreach folder $env(RTL_INCLUDES) {
  lappend source_options -include $folder
}
foreach definition $env(RTL_DEFINES) {
  lappend source_options -define $definition
}
read_rtl -top $top {*}$source_options {*}$env(RTL_FILES)
read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SYNTH_SDC)

# An always enabled clock gate would otherwise be removed.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# BUILD
synthesize -effort high -stages $out/stages
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/timing.txt
report_cell_usage > $out/cell_usage.txt

# CELLS BY MODULE
# The usage report lists each module once with its own cells and its submodules. Variants of one module
# (name$1, name__hash) are added up under its name.
set usage [open $out/cell_usage.txt]
set module ""
set listing 0
foreach line [split [read $usage] \n] {
  if {[regexp {^=== design hierarchy ===} $line]} break
  if {[regexp {^=== (\S+) ===$} $line -> module]} {
    set listing 0
    dict set own $module {cells 0 area 0.0}
    dict set children $module {}
  } elseif {[regexp {^\s+(\d+)\s+([0-9.]+) cells$} $line -> cells area]} {
    dict set own $module [list cells $cells area $area]
  } elseif {[regexp {^\s+\d+\s+- submodules$} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count child]} {
    dict lappend children $module $child $count
  } else {
    set listing 0
  }
}
close $usage

proc count_instances {module copies} {
  upvar 1 children children instances instances
  dict incr instances $module $copies
  foreach {child count} [dict get $children $module] {
    count_instances $child [expr {$copies * $count}]
  }
}
set instances {}
count_instances $top 1

set totals {}
dict for {module copies} $instances {
  regsub {(\$[0-9]+|__[0-9a-f]+)$} $module {} name
  if {![dict exists $totals $name]} { dict set totals $name {instances 0 cells 0 area 0.0} }
  set entry [dict get $totals $name]
  dict incr entry instances $copies
  dict incr entry cells [expr {$copies * [dict get $own $module cells]}]
  dict set entry area [expr {[dict get $entry area] + $copies * [dict get $own $module area]}]
  dict set totals $name $entry
}

set all_cells 0
set all_area 0.0
dict for {name entry} $totals {
  incr all_cells [dict get $entry cells]
  set all_area [expr {$all_area + [dict get $entry area]}]
}
set table [open $env(MODULE_TABLE) w]
puts $table [format "%-24s %9s %9s %13s %11s %7s" module instances cells "per instance" "area um2" share]
foreach name [lsort -command {apply {{a b} {
  upvar 1 totals totals
  expr {[dict get $totals $b cells] - [dict get $totals $a cells]}
}}} [dict keys $totals]] {
  set entry [dict get $totals $name]
  set cells [dict get $entry cells]
  set copies [dict get $entry instances]
  puts $table [format "%-24s %9d %9d %13.1f %11.1f %6.1f%%" $name $copies $cells \
    [expr {double($cells) / $copies}] [dict get $entry area] [expr {100.0 * $cells / $all_cells}]]
}
puts $table [format "%-24s %9s %9d %13s %11.1f %6.1f%%" total "" $all_cells "" $all_area 100.0]
close $table

# VT MIX
set flavors {L 0 R 0 SL 0 other 0}
foreach cell [get_cells -hierarchical *] {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavor]} { set flavor other }
  dict incr flavors $flavor
}
set standard_cells [expr {[dict get $flavors L] + [dict get $flavors R] + [dict get $flavors SL]}]
set mix [open $out/vt_mix.txt w]
foreach {flavor label} {L LVT R RVT SL SLVT other macros} {
  set count [dict get $flavors $flavor]
  if {$flavor eq "other"} {
    puts $mix [format "%-7s %7d" $label $count]
  } else {
    puts $mix [format "%-7s %7d %6.1f%%" $label $count [expr {100.0 * $count / $standard_cells}]]
  }
}
close $mix

set slvt_share [expr {double([dict get $flavors SL]) / $standard_cells}]
if {$slvt_share > $env(SLVT_LIMIT)} {
  puts stderr [format "SLVT is %.1f%% of the standard cells, over the limit of %.0f%%" \
    [expr {100 * $slvt_share}] [expr {100 * $env(SLVT_LIMIT)}]]
  exit 1
}

# NETLIST
write_netlist -flat -paths $env(NETLIST)
