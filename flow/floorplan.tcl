source flow/settings.tcl
set_thread_count $thread_count

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Ports of one bus in bit order, or the port alone.
proc bus_bits {name width} {
  if {$width == 1} {
    return [list $name]
  }
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Spreads the ports evenly over one side edge, alternating layers, lowest first.
proc place_side_pins {ports x y_low y_high layers} {
  set count [llength $ports]
  set step [expr {($y_high - $y_low) / max(1, $count - 1)}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set y [expr {$y_low + $index * $step}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# READ
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $macro_lib
read_verilog $netlist_file
link_design $design_name

# Unmatched objects in the constraints stop the flow here already.
tee -variable sdc_log [list read_sdc $sdc_file]
if {[regexp -line {^.*(not found|does nothing).*$} $sdc_log bad_line]} {
  error "constraints name objects that do not exist: $bad_line"
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_db NULL
foreach library [$db getLibs] {
  set found [$library findSite $site]
  if {$found ne "NULL"} {
    set site_db $found
    break
  }
}
set site_width [expr {[$site_db getWidth] / double($dbu)}]
set row_height [expr {[$site_db getHeight] / double($dbu)}]

# MACROS BY NAME
array unset macro_by_name
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] ne $macro_master} {
    error "unexpected block [$inst getName] of [$master getName]"
  }
  if {![regexp {u_(zs|color)_b([01])_h([01])} [$inst getName] -> kind bank half]} {
    error "macro [$inst getName] does not name its bank and half"
  }
  set macro_by_name(${kind}_b${bank}_h${half}) $inst
}
if {[array size macro_by_name] != 8} {
  error "expected 8 macros, found [array size macro_by_name]"
}
set macro_master_db [$db findMaster $macro_master]
set macro_width [expr {[$macro_master_db getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_db getHeight] / double($dbu)}]

# SYNTHESIZED CELL AREA
# The outline follows the synthesized netlist, also when a later netlist with
# scan flops and buffers is placed (revision B).
set cell_area 0.0
set netlist_text [read [set netlist_channel [open $sizing_netlist]]]
close $netlist_channel
foreach {match master_name} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+)\s+\S+\s*\($} $netlist_text] {
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || [$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
unset netlist_text
if {$cell_area <= 0} {
  error "no standard cells found in $sizing_netlist"
}

# OUTLINE
# Macros stand flush on the south core edge, so their south halo lies outside the core.
set pair_width [expr {2 * $macro_width + 2 * $macro_halo}]
set pair_height [expr {$macro_height + $macro_halo}]
set blocked_area [expr {4 * $pair_width * $pair_height}]
set free_target [expr {$cell_area * 100.0 / $target_utilization}]
if {$core_height eq ""} {
  set margin_term [expr {($aspect_ratio - 1) * 2 * $core_margin}]
  set core_height [expr {(-$margin_term + sqrt($margin_term ** 2 + 4 * $aspect_ratio * ($free_target + $blocked_area))) / (2 * $aspect_ratio)}]
  set core_height [snap $core_height $row_height]
  set core_width [snap [expr {$aspect_ratio * $core_height + $margin_term}] $site_width]
}
set free_area [expr {$core_width * $core_height - $blocked_area}]
set strip_height [snap [expr {$free_area * $revb_strip_share / 100.0 / $core_width}] $row_height]
set core_height_revb [expr {$core_height - $strip_height}]
set revision_core_height $core_height
if {$revision eq "revb"} {
  set revision_core_height $core_height_revb
} elseif {$revision eq "compact"} {
  # The compact slot (release 1.8) sets the die itself: the most whole rows whose die, at the aspect ratio
  # with the core width on the site grid, stays within the slot's area. The synthesized area then gives
  # the starting utilization rather than the outline.
  set margin_term [expr {($aspect_ratio - 1) * 2 * $core_margin}]
  set compact_rows [expr {int(floor((sqrt($compact_die_area / $aspect_ratio) - 2 * $core_margin) / $row_height)) + 1}]
  while 1 {
    set compact_height [expr {$compact_rows * $row_height}]
    set compact_width [snap [expr {$aspect_ratio * $compact_height + $margin_term}] $site_width]
    if {($compact_width + 2 * $core_margin) * ($compact_height + 2 * $core_margin) <= $compact_die_area} {
      break
    }
    incr compact_rows -1
  }
  set core_width $compact_width
  set core_height $compact_height
  set core_height_revb $compact_height
  set revision_core_height $compact_height
  set free_area [expr {$core_width * $core_height - $blocked_area}]
  set strip_height 0.0
} elseif {$revision ne "base"} {
  error "unknown revision $revision"
}

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $revision_core_height}]
set core_top_revb [expr {$core_bottom + $core_height_revb}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$revision_core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $track_script

# REGION DEMAND
set region_count 5
set demand [lrepeat $region_count 0.0]
if {[file exists $module_area_file]} {
  # Columns of the table are parted by two or more spaces in its header, so
  # that headings of two words ("area um2") stay one column.
  set columns {}
  set table [open $module_area_file]
  while {[gets $table line] >= 0} {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
      continue
    }
    if {$columns eq ""} {
      set columns [regexp -all -inline {\S+(?: \S+)*} [string trim $line]]
      set module_column [lsearch -regexp $columns {(?i)^module$}]
      set area_column [lsearch -regexp $columns {(?i)^area}]
      set instance_column [lsearch -regexp $columns {(?i)^instances$}]
      if {$module_column < 0 || $area_column < 0} {
        error "$module_area_file: no module and area columns in its header"
      }
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != [llength $columns]} {
      continue
    }
    set module [regsub {\$.*$|__.*$} [lindex $fields $module_column] ""]
    set area [lindex $fields $area_column]
    if {![string is double -strict $area]} {
      continue
    }
    # The wrapper's area may hold its macro's too.
    if {$module eq $macro_wrapper && $instance_column >= 0} {
      set macro_total [expr {[lindex $fields $instance_column] * $macro_width * $macro_height}]
      if {$area > $macro_total} {
        set area [expr {$area - $macro_total}]
      }
    }
    if {[dict exists $region_weights $module]} {
      set weights [dict get $region_weights $module]
    } else {
      puts "floorplan: module $module has no region weights, spread evenly"
      set weights [lrepeat $region_count 1]
    }
    set weight_sum [tcl::mathop::+ {*}$weights]
    for {set r 0} {$r < $region_count} {incr r} {
      lset demand $r [expr {[lindex $demand $r] + $area * [lindex $weights $r] / double($weight_sum)}]
    }
  }
  close $table
  if {[tcl::mathop::+ {*}$demand] <= 0} {
    error "$module_area_file gives no module area"
  }
} else {
  puts "floorplan: $module_area_file is missing, default region shares"
  for {set r 0} {$r < $region_count} {incr r} {
    lset demand $r [expr {$cell_area * [lindex $default_region_shares $r]}]
  }
}
set logic_demand $demand

# Hold buffer room beside each macro pin edge: one edge in the outer bands, two in each gap.
set edge_reserve [expr {$macro_input_pins * $hold_buffers_per_input * $hold_buffer_area}]
set pin_edges {1 2 2 2 1}
for {set r 0} {$r < $region_count} {incr r} {
  lset demand $r [expr {[lindex $demand $r] + [lindex $pin_edges $r] * $edge_reserve}]
}

# COLUMNS
# Regions are cut at the seams of the pairs. Each region gets free area in
# proportion to its demand, at a height halfway between the two outlines so
# that both stay near their targets. A region that would leave less than the
# least channel beside its macros is widened, and the others share the rest.
set half_pair_block [expr {$pair_width / 2.0 * $pair_height}]
set region_block [list $half_pair_block [expr {2 * $half_pair_block}] [expr {2 * $half_pair_block}] [expr {2 * $half_pair_block}] $half_pair_block]
set balance_height [expr {($core_height + $core_height_revb) / 2.0}]
set balance_free [expr {$core_width * $balance_height - $blocked_area}]
set min_widths {}
for {set r 0} {$r < $region_count} {incr r} {
  set outer [expr {($r == 0 || $r == $region_count - 1) ? 1 : 2}]
  lappend min_widths [expr {$outer * ($macro_width + $macro_halo) + $min_channel}]
}
if {[tcl::mathop::+ {*}$min_widths] > $core_width} {
  error "a core of [format %.1f $core_width] um is too narrow for the macro pairs and their channels ([format %.1f [tcl::mathop::+ {*}$min_widths]] um)"
}
set fixed_width [lrepeat $region_count ""]
while 1 {
  set open_demand 0.0
  set open_free $balance_free
  for {set r 0} {$r < $region_count} {incr r} {
    if {[lindex $fixed_width $r] eq ""} {
      set open_demand [expr {$open_demand + [lindex $demand $r]}]
    } else {
      set open_free [expr {$open_free - ([lindex $fixed_width $r] * $balance_height - [lindex $region_block $r])}]
    }
  }
  set widths {}
  set widened 0
  for {set r 0} {$r < $region_count} {incr r} {
    if {[lindex $fixed_width $r] ne ""} {
      lappend widths [lindex $fixed_width $r]
      continue
    }
    set region_free [expr {[lindex $demand $r] / $open_demand * $open_free}]
    set width [expr {($region_free + [lindex $region_block $r]) / $balance_height}]
    if {$width < [lindex $min_widths $r]} {
      lset fixed_width $r [lindex $min_widths $r]
      set widened 1
    }
    lappend widths $width
  }
  if {!$widened} {
    break
  }
}

# Seams on the site grid.
set seams {}
set x $core_left
foreach width [lrange $widths 0 end-1] {
  set x [expr {$x + $width}]
  lappend seams [expr {$core_left + [snap [expr {$x - $core_left}] $site_width]}]
}

# M5 TRACKS OFF THE MACRO PINS
# A via dropped from M5 straight onto a macro pin leaves an M4 end next to the
# macro's own supply stripes, which breaks the end-of-line rules (628 markers
# in run r04). Each seam moves by whole sites until no M5 track passes over the
# pins of either macro of its pair, so the router leaves the pins on M4.
set m5_grid [lsort -integer [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]]
set m5_first [lindex $m5_grid 0]
set m5_pitch [expr {[lindex $m5_grid 1] - $m5_first}]
set pin_low ""
set pin_high ""
foreach mterm [$macro_master_db getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set pin_box [$mterm getBBox]
  if {$pin_low eq "" || [$pin_box xMin] < $pin_low} {
    set pin_low [$pin_box xMin]
  }
  if {$pin_high eq "" || [$pin_box xMax] > $pin_high} {
    set pin_high [$pin_box xMax]
  }
}
set macro_width_dbu [$macro_master_db getWidth]
set clearance_dbu [expr {round($pin_track_clearance * $dbu)}]

proc track_clear {low high} {
  upvar m5_first first m5_pitch pitch clearance_dbu clearance
  set from [expr {$low - $clearance}]
  set next [expr {$first + $pitch * (int(floor(($from - $first) / double($pitch))) + 1)}]
  return [expr {$next >= $high + $clearance}]
}

set site_dbu [$site_db getWidth]
set seam_count [llength $seams]
set aligned [lrepeat $seam_count ""]
set aligned_dbu [lrepeat $seam_count ""]
set seam_indices {}
for {set index 0} {$index < $seam_count} {incr index} {
  lappend seam_indices $index
}
# In the compact outline every channel but the west band's starts at its least width, and a seam moved east
# for the tracks narrowed the channel beyond it to 3.9 um (run r29). There the seams are aligned from the east,
# each taking only places that leave its eastern channel the least width.
if {$revision eq "compact"} {
  set seam_indices [lreverse $seam_indices]
}
set pair_pitch_dbu [expr {round((2 * ($macro_width + $macro_halo) + $min_channel) * $dbu)}]
set east_bound_dbu [expr {round(($core_right - $macro_width - $macro_halo - $min_channel) * $dbu)}]
foreach index $seam_indices {
  set seam [lindex $seams $index]
  set seam_dbu [expr {round($seam * $dbu)}]
  set bound ""
  set steps {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8}
  if {$revision eq "compact"} {
    set bound [expr {$index == $seam_count - 1 ? $east_bound_dbu : [lindex $aligned_dbu [expr {$index + 1}]] - $pair_pitch_dbu}]
    for {set step -9} {$step >= -40} {incr step -1} {
      lappend steps $step
    }
  }
  set found ""
  foreach step $steps {
    set candidate [expr {$seam_dbu + $step * $site_dbu}]
    if {$bound ne "" && $candidate > $bound} {
      continue
    }
    set west_pins [list [expr {$candidate - $macro_width_dbu + $pin_low}] [expr {$candidate - $macro_width_dbu + $pin_high}]]
    set east_pins [list [expr {$candidate + $macro_width_dbu - $pin_high}] [expr {$candidate + $macro_width_dbu - $pin_low}]]
    if {[track_clear {*}$west_pins] && [track_clear {*}$east_pins]} {
      set found $candidate
      break
    }
  }
  if {$found eq ""} {
    error "no seam near $seam keeps the M5 tracks off the macro pins"
  }
  lset aligned_dbu $index $found
  lset aligned $index [expr {$found / double($dbu)}]
}

# CHANNEL CHECK
# Every macro pin edge keeps the least channel beside it, halos excluded.
set channels [list [expr {[lindex $aligned 0] - $macro_width - $macro_halo - $core_left}]]
for {set index 1} {$index < $seam_count} {incr index} {
  lappend channels [expr {[lindex $aligned $index] - [lindex $aligned [expr {$index - 1}]] - 2 * ($macro_width + $macro_halo)}]
}
lappend channels [expr {$core_right - [lindex $aligned end] - $macro_width - $macro_halo}]
foreach channel $channels {
  if {$channel < $min_channel - 1e-3} {
    error "the seams [lmap seam $aligned {format %.3f $seam}] leave a channel of [format %.3f $channel] um,\
      under the least of $min_channel um"
  }
}
set seams $aligned
set bounds [list $core_left {*}$seams $core_right]

# MACRO PLACEMENT
# Left macro of a pair in R0 with its pins to the west, right one mirrored (MY)
# with its pins to the east; they abut at the seam.
set pair_index 0
foreach pair $pair_order {
  set seam [lindex $seams $pair_index]
  set left_x [expr {$seam - $macro_width}]
  set west_macro $macro_by_name(${pair}_h0)
  set east_macro $macro_by_name(${pair}_h1)
  place_macro -macro_name [$west_macro getName] -location [list $left_x $core_bottom] -orientation R0 -exact
  place_macro -macro_name [$east_macro getName] -location [list $seam $core_bottom] -orientation MY -exact
  $west_macro setPlacementStatus FIRM
  $east_macro setPlacementStatus FIRM
  incr pair_index
}

# Macros must lie in the core with their pins on M4 tracks, and apart.
set core_box [$block getCoreArea]
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set placed_boxes {}
foreach name [lsort [array names macro_by_name]] {
  set inst $macro_by_name($name)
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[lsearch -exact -integer -sorted $m4_tracks $pin_y] < 0} {
      error "macro [$inst getName] pin [[$iterm getMTerm] getName] is off the M4 tracks"
    }
    if {![track_clear [$pin_box xMin] [$pin_box xMax]]} {
      error "macro [$inst getName] pin [[$iterm getMTerm] getName] lies under an M5 track"
    }
  }
  foreach other $placed_boxes {
    if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax] && [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
      error "macro [$inst getName] overlaps another macro"
    }
  }
  lappend placed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
suppress_message PPL 70
# West and east pins stay below the north edge of revision B, so that both
# outlines share their positions.
set side_low [expr {$core_bottom + $pin_edge_margin}]
set side_high [expr {$core_top_revb - $pin_edge_margin}]

set west_data [bus_bits w_quad_data 352]
set west_ports [concat [lrange $west_data 0 175] {w_quad_valid w_quad_ready} [lrange $west_data 176 end]]
place_side_pins $west_ports 0 $side_low $side_high $side_pin_layers

set east_ports [concat [bus_bits e_pix_data 72] {e_pix_valid e_pix_ready} [bus_bits e_mask_data 32] {e_mask_valid}]
place_side_pins $east_ports $die_width $side_low $side_high $side_pin_layers

# North: clk in the middle, one scan_in and scan_out pair over each chain's
# strip, reset and scan enable west of clk, the query result east of it.
set north_low [expr {$core_left + $pin_edge_margin}]
set north_high [expr {$core_right - $pin_edge_margin}]
set middle [expr {$die_width / 2.0}]
set upper_layer [lindex $north_pin_layers 1]
set lower_layer [lindex $north_pin_layers 0]

# On the compact die the strips would slide past the groups beside clk, which keep their pitch, and change
# the order of the north pins. There the pins are laid out on the base's edge and scaled onto the shorter one.
set reference_low $north_low
set reference_high $north_high
set reference_middle $middle
if {$revision eq "compact"} {
  set reference_low [expr {$core_margin + $pin_edge_margin}]
  set reference_high [expr {$compact_north_reference_width - $core_margin - $pin_edge_margin}]
  set reference_middle [expr {$compact_north_reference_width / 2.0}]
}

proc place_north_pin {port layer x} {
  global revision north_low north_high reference_low reference_high die_height
  if {$revision eq "compact"} {
    set x [expr {$north_low + ($x - $reference_low) * ($north_high - $north_low) / ($reference_high - $reference_low)}]
  }
  place_pin -pin_name $port -layer $layer -location [list $x $die_height] -force_to_die_boundary
}

place_north_pin clk $upper_layer $reference_middle

set strip_width [expr {($reference_high - $reference_low) / $scan_chain_count}]
for {set i 0} {$i < $scan_chain_count} {incr i} {
  set centre [expr {$reference_low + ($i + 0.5) * $strip_width}]
  place_north_pin "scan_in\[$i\]" $upper_layer [expr {$centre - 1.0}]
  place_north_pin "scan_out\[$i\]" $upper_layer [expr {$centre + 1.0}]
}

set x [expr {$reference_middle - 2.0}]
foreach port {rst_n scan_en} {
  place_north_pin $port $lower_layer $x
  set x [expr {$x - $north_group_pitch}]
}
set x [expr {$reference_middle + 2.0}]
foreach port [concat {n_occl_valid} [bus_bits n_occl_id 4] [bus_bits n_occl_count 32]] {
  place_north_pin $port $lower_layer $x
  set x [expr {$x + $north_group_pitch}]
}

# Every port must have a place now.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    error "port [$bterm getName] is not placed"
  }
}

# CHECKS
tee -variable setup_log { check_setup -verbose }
if {[string match "*Warning*" $setup_log]} {
  error "the constraints leave gaps:\n$setup_log"
}

# RECORD
set outline_file $build_dir/floorplan/outline.txt
file mkdir [file dirname $outline_file]
set record [open $outline_file w]
puts $record "revision $revision"
puts $record "cell_area_um2 [format %.2f $cell_area]"
puts $record "blocked_area_um2 [format %.2f $blocked_area]"
puts $record "core_width_um [format %.3f $core_width]"
puts $record "core_height_um [format %.3f $core_height]"
puts $record "core_height_revb_um [format %.3f $core_height_revb]"
puts $record "strip_height_um [format %.3f $strip_height]"
puts $record "die_um [format %.3f $die_width] [format %.3f $die_height]"
if {$revision eq "compact"} {
  puts $record "utilization_compact_pct [format %.2f [expr {100 * $cell_area / $free_area}]]"
} else {
  puts $record "utilization_base_pct [format %.2f [expr {100 * $cell_area / $free_area}]]"
  puts $record "utilization_revb_pct [format %.2f [expr {100 * $cell_area / ($core_width * $core_height_revb - $blocked_area)}]]"
}
puts $record "seams_um [lmap seam $seams {format %.3f $seam}]"
puts $record "channels_um [lmap channel $channels {format %.3f $channel}]"
for {set r 0} {$r < $region_count} {incr r} {
  set width [expr {[lindex $bounds [expr {$r + 1}]] - [lindex $bounds $r]}]
  set logic_share [expr {[lindex $logic_demand $r] / [tcl::mathop::+ {*}$logic_demand] * $cell_area}]
  set base_util [expr {100 * $logic_share / ($width * $core_height - [lindex $region_block $r])}]
  if {$revision eq "compact"} {
    puts $record "region $r width_um [format %.2f $width] compact_pct [format %.1f $base_util]"
    if {abs($base_util - $compact_target_utilization) > $region_tolerance} {
      puts "floorplan: region $r is expected outside its target, the arrangement needs a change"
    }
    continue
  }
  set revb_util [expr {100 * $logic_share / ($width * $core_height_revb - [lindex $region_block $r])}]
  puts $record "region $r width_um [format %.2f $width] base_pct [format %.1f $base_util] revb_pct [format %.1f $revb_util]"
  set revb_target [expr {$target_utilization / (1 - $revb_strip_share / 100.0)}]
  if {abs($base_util - $target_utilization) > $region_tolerance || abs($revb_util - $revb_target) > $region_tolerance} {
    puts "floorplan: region $r is expected outside its target, the arrangement needs a change"
  }
}
close $record
puts [exec cat $outline_file]

# SAVE
file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/rop_floorplan.odb
write_def $build_dir/floorplan/rop_floorplan.def
