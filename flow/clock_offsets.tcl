# Planned clock offsets, after the tree is built: a clock pin is moved to an earlier net of the ungated
# tree, so that it arrives a stated time before where the tree put it. Only the moved pins change; every
# other sink keeps its arrival, and the tree's depth stays as built.

# Late arrival at a pin at the slow corner, in ps.
proc slow_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_buffer_master {master} {
  set lib_cell [lindex [get_lib_cells */[$master getName]] 0]
  return [expr {$lib_cell ne "" && [get_property $lib_cell is_buffer]}]
}

# The driver of a net: an instance pin, or {} for a port.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Nets of the tree between the clock port and the first clock gate: each is driven by a buffer whose input
# is such a net, or by the port itself.
proc ungated_tree_nets {block clock_port} {
  set root [[$block findBTerm $clock_port] getNet]
  set found [list $root]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_buffer_master [$inst getMaster]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found [$out getNet]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $found
}

# Arrival at a net's driver output (the port's arrival for the root), at the slow corner.
proc net_arrival {net clock_port} {
  set driver [net_driver $net]
  if {$driver eq {}} {
    return [get_property [get_ports $clock_port] arrival_max_rise]
  }
  return [slow_arrival [iterm_name $driver]]
}

proc net_driver_location {net block clock_port} {
  set driver [net_driver $net]
  if {$driver eq {}} {
    set box [[$block findBTerm $clock_port] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return [[$driver getInst] getLocation]
}

# The ungated tree net, driven from within reach_dbu of the point, whose arrival is nearest the target.
proc choose_tap {tree_nets block clock_port point target reach_dbu} {
  lassign $point x y
  set best {}
  set best_gap {}
  foreach net $tree_nets {
    lassign [net_driver_location $net $block $clock_port] dx dy
    if {abs($dx - $x) + abs($dy - $y) > $reach_dbu} {
      continue
    }
    set gap [expr {abs([net_arrival $net $clock_port] - $target)}]
    if {$best eq {} || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq {}} {
    error "clock offsets: no ungated tree net within reach of ($x, $y)"
  }
  return $best
}

# Clock pins of the flops, the macros left out.
proc flop_clock_pins {macro_master} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $macro_master} {
      lappend pins $pin
    }
  }
  return $pins
}

# Mean slow arrival at a list of pins, in ps.
proc mean_slow_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The clock gate or other non-buffer cell that drives a pin's clock, through buffers.
proc clock_source_iterm {iterm} {
  while 1 {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    if {![is_buffer_master [$inst getMaster]]} {
      return $driver
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set iterm $input
      }
    }
  }
}
