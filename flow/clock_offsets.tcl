# Planned clock offsets, after the tree is built: a clock pin gets a buffer of its own, fed from a net of
# the ungated tree that brings the pin a stated time before the mean flop arrival. Only nets that drive
# clock buffers alone are taken, so that no flop or clock gate sees the added load directly.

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

# A net whose every load is the input of a buffer.
proc drives_buffers_alone {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_buffer_master [[$iterm getInst] getMaster]]} {
      return 0
    }
  }
  return 1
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

# Of the nets that drive buffers alone and whose driver stands within reach_dbu of the point, the latest
# whose arrival is not after the target. Where none is, the search widens by reach_dbu at a time up to
# limit_dbu; failing that, the earliest within fallback_dbu (reach_dbu unless given).
proc choose_tap {tree_nets block clock_port point target reach_dbu {limit_dbu 0} {fallback_dbu {}}} {
  if {$fallback_dbu eq {}} {
    set fallback_dbu $reach_dbu
  }
  lassign $point x y
  set candidates {}
  set earliest {}
  set earliest_arrival {}
  foreach net $tree_nets {
    # The clock port's own net stays the root's alone.
    if {![drives_buffers_alone $net] || [llength [$net getBTerms]] > 0} {
      continue
    }
    lassign [net_driver_location $net $block $clock_port] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance > max($reach_dbu, $limit_dbu)} {
      continue
    }
    set arrival [net_arrival $net $clock_port]
    lappend candidates [list $net $distance $arrival]
    if {$distance <= $fallback_dbu && ($earliest eq {} || $arrival < $earliest_arrival)} {
      set earliest $net
      set earliest_arrival $arrival
    }
  }
  set radius $reach_dbu
  while 1 {
    set best {}
    set best_arrival {}
    foreach candidate $candidates {
      lassign $candidate net distance arrival
      if {$distance <= $radius && $arrival <= $target && ($best eq {} || $arrival > $best_arrival)} {
        set best $net
        set best_arrival $arrival
      }
    }
    if {$best ne {}} {
      return $best
    }
    if {$radius >= $limit_dbu} {
      break
    }
    set radius [expr {min($radius + $reach_dbu, $limit_dbu)}]
  }
  if {$earliest eq {}} {
    error "clock offsets: no ungated tree net within reach of ($x, $y)"
  }
  return $earliest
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

# Mean early arrival at a list of pins at the fast corner, in ps.
proc mean_fast_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Mean slow arrival at a list of pins, in ps.
proc mean_slow_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The clock gate that drives a macro clock pin alone, or {} where the pin hangs on the tree itself.
proc macro_clock_gate {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set driver [net_driver $net]
  if {$driver eq {} || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return {}
  }
  return [$driver getInst]
}

# Of the macro clock pins behind a buffer, through their gates, the one that the clock reaches last at the slow
# corner.
proc latest_macro_pin {buffer} {
  set latest {}
  set latest_arrival {}
  foreach load [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    foreach pin [[[[$load getInst] findITerm GCLK] getNet] getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set arrival [slow_arrival [iterm_name $pin]]
      if {$latest eq {} || $arrival > $latest_arrival} {
        set latest $pin
        set latest_arrival $arrival
      }
    }
  }
  return $latest
}
