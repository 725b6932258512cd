source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(ROP_PICTURE_DEF)
set kind [setting_from_env ROP_PICTURE_KIND placed]
set options {}

if {$kind eq "placed"} {
  # Macros, cells and the pins on M3 to M7; rails, vias and the grid would hide them at this scale.
  foreach option {Nets/Power Nets/Ground Instances/Physical/Welltap} {
    lappend options -display_option [list $option false]
  }
  foreach layer {M1 M2 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
  }
} elseif {$kind eq "routed"} {
  # Signal wiring over the cells; the M8 and M9 mesh would cover everything.
  foreach layer {M8 M9 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
  }
} elseif {$kind eq "congestion"} {
  # The congestion map comes from a global route of the final placement in this session.
  source $track_script
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
  global_route -allow_congestion
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend options -display_option [list Layers/$layer false]
  }
  lappend options -display_option [list {Heat Maps/Routing Congestion} true]
} elseif {$kind eq "eco"} {
  # The cells that an ECO added, highlighted among the cells around them, without the wiring. Their names
  # come from the ECO's change list. Highlights are drawn only when the layout viewer runs, offscreen.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set changes [open $::env(ROP_PICTURE_CHANGES)]
  set box {}
  while {[gets $changes line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lrange $words 0 1] ne {cell added}} {
      continue
    }
    set inst [$block findInst [lindex $words 2]]
    if {$inst eq "NULL"} {
      error "[lindex $words 2] of the change list is not in the layout"
    }
    gui::highlight_inst [$inst getName] 0
    set cell [$inst getBBox]
    set corners [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    if {$box eq ""} {
      set box $corners
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
        [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
    }
  }
  close $changes
  if {$box eq ""} {
    error "the change list names no added cell"
  }
  set margin 4.0
  lappend options -area [list [expr {[lindex $box 0] / double($dbu) - $margin}] [expr {[lindex $box 1] / double($dbu) - $margin}] \
    [expr {[lindex $box 2] / double($dbu) + $margin}] [expr {[lindex $box 3] / double($dbu) + $margin}]]
  foreach option {Nets/Signal Nets/Power Nets/Ground Nets/Clock Instances/Physical/Welltap} {
    lappend options -display_option [list $option false]
  }
} elseif {$kind eq "spares"} {
  # The placed block with its pins, the spare cells of the change list highlighted. The wires are taken
  # out in this session, since hiding the nets would also hide the pin markers.
  set block [ord::get_db_block]
  set changes [open $::env(ROP_PICTURE_CHANGES)]
  set count 0
  while {[gets $changes line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lrange $words 0 1] ne {cell added}} {
      continue
    }
    if {[$block findInst [lindex $words 2]] eq "NULL"} {
      error "[lindex $words 2] of the change list is not in the layout"
    }
    gui::highlight_inst [lindex $words 2] 0
    incr count
  }
  close $changes
  if {$count == 0} {
    error "the change list names no added cell"
  }
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach option {Nets/Power Nets/Ground Instances/Physical/Welltap {Instances/Physical/Fill cell}} {
    lappend options -display_option [list $option false]
  }
  foreach layer {M1 M2 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
  }
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set margin 6.0
  lappend options -area [list [expr {[$die xMin] / double($dbu) - $margin}] [expr {[$die yMin] / double($dbu) - $margin}] \
    [expr {[$die xMax] / double($dbu) + $margin}] [expr {[$die yMax] / double($dbu) + $margin}]]
} elseif {$kind eq "metal"} {
  # The spares that a metal-only change took and the nets that it rewired, highlighted over the region
  # around them; other wiring and the fill are hidden.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set changes [open $::env(ROP_PICTURE_CHANGES)]
  set box {}
  set nets 0
  while {[gets $changes line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "net"} {
      if {[$block findNet [lindex $words 1]] eq "NULL"} {
        error "[lindex $words 1] of the change list is not in the layout"
      }
      gui::highlight_net [lindex $words 1] 1
      incr nets
      continue
    }
    if {[lindex $words 0] ne "spare"} {
      continue
    }
    set inst [$block findInst [lindex $words 2]]
    if {$inst eq "NULL"} {
      error "[lindex $words 2] of the change list is not in the layout"
    }
    gui::highlight_inst [$inst getName] 0
    set cell [$inst getBBox]
    set corners [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    if {$box eq ""} {
      set box $corners
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
        [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
    }
  }
  close $changes
  if {$box eq "" || $nets == 0} {
    error "the change list names no spare or no net"
  }
  set margin 8.0
  lappend options -area [list [expr {[lindex $box 0] / double($dbu) - $margin}] [expr {[lindex $box 1] / double($dbu) - $margin}] \
    [expr {[lindex $box 2] / double($dbu) + $margin}] [expr {[lindex $box 3] / double($dbu) + $margin}]]
  foreach option {Nets/Signal Nets/Power Nets/Ground Nets/Clock Instances/Physical/Welltap {Instances/Physical/Fill cell}} {
    lappend options -display_option [list $option false]
  }
} elseif {$kind eq "gates"} {
  # The placed block after the tree, with the macro clock gates and the buffers that feed them highlighted.
  # The other standard cells are taken out in this session, since at this scale they would hide the gates.
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *u_gate_?clk* $name] || [string match clkbuf_macro_* $name]} {
      gui::highlight_inst $name 0
      incr count
    } elseif {[[$inst getMaster] getType] ne "BLOCK"} {
      odb::dbInst_destroy $inst
    }
  }
  if {$count == 0} {
    error "the layout has no macro clock gate"
  }
  foreach option {Nets/Power Nets/Ground} {
    lappend options -display_option [list $option false]
  }
  foreach layer {M1 M2 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
  }
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lappend options -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
} else {
  error "unknown picture kind $kind"
}
save_image {*}$options -width 800 $::env(ROP_PICTURE)
if {[gui::enabled]} {
  exit
}
