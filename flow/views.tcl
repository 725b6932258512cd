source flow/settings.tcl
set_thread_count $thread_count

# One corner a session: with several loaded, a fast view takes slow delays.
set corner [setting_from_env ROP_VIEW_CORNER SS]
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_liberty $macro_lib

read_db $build_dir/final/rop.odb
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $sdc_file
read_spef $build_dir/final/rop.spef

set view_dir $build_dir/views
file mkdir $view_dir
write_timing_model -library_name rop_[string tolower $corner] $view_dir/rop_[string tolower $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/rop.lef
}

# PIN ORDER
# One line a signal pin: name, edge, order along the edge from its south or west end, centre from the
# south-west die corner, layer. The supply pins are the M9 mesh, given by the LEF.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $dbu}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $dbu}]
    if {[$box xMin] <= [$die xMin]} {
      set edge west
      set offset $y
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
      set offset $y
    } elseif {[$box yMax] >= [$die yMax]} {
      set edge north
      set offset $x
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
      set offset $x
    } else {
      error "pin [$bterm getName] is not on the die edge"
    }
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    lappend pins [list $edge $offset [$bterm getName] $x $y [join [lsort -unique $layers] /]]
  }

  set pin_file [open $view_dir/rop_pins.txt w]
  puts $pin_file [format "# name edge order x y layer (pin centre in um from the south-west corner, die %.3f x %.3f um)" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  set order [dict create]
  foreach pin [lsort -index 0 [lsort -real -index 1 [lsort -index 2 $pins]]] {
    lassign $pin edge offset name x y layer
    dict incr order $edge
    puts $pin_file [format "%-24s %-5s %3d %9.3f %9.3f %s" $name $edge [dict get $order $edge] $x $y $layer]
  }
  close $pin_file
}
