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
# One line a signal pin: name, edge, offset along the edge from the south-west corner, layer. The supply
# pins are the M9 mesh, given by the LEF.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set lines {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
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
        lappend lines [list $edge [expr {$offset / double($dbu)}] [$bterm getName] [[$box getTechLayer] getName]]
      }
    }
  }
  set pin_file [open $view_dir/rop_pins.txt w]
  foreach line [lsort -index 0 [lsort -real -index 1 $lines]] {
    lassign $line edge offset name layer
    puts $pin_file [format "%-24s %-5s %9.3f %s" $name $edge $offset $layer]
  }
  close $pin_file
}
