# Procedures of the stages that change a finished database (flow/eco_sample_disable.tcl,
# flow/spare_cells.tcl, flow/metal_alpha_order.tcl). Messages start with the stage's $stage_tag.

# OBJECTS BY RTL NAME
# Registers keep their RTL names with a suffix of synthesis after the last '$'.
proc read_registers {} {
  set ::registers [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isSequential]} {
      set rtl_name [string map {\\ {}} [regsub {\$[^$]*$} [$inst getName] {}]]
      if {[dict exists $::registers $rtl_name]} {
        error "$::stage_tag: two registers are named $rtl_name"
      }
      dict set ::registers $rtl_name $inst
    }
  }
}

proc register {rtl_name} {
  if {![dict exists $::registers $rtl_name]} {
    error "$::stage_tag: no register $rtl_name in the start database"
  }
  return [dict get $::registers $rtl_name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$::stage_tag: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "$::stage_tag: net [$net getName] has no driving cell"
}

proc is_buffer {inst} {
  set lib_cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  return [expr {$lib_cell ne "" && [get_property $lib_cell is_buffer]}]
}

proc is_inverter {inst} {
  set lib_cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  return [expr {$lib_cell ne "" && [get_property $lib_cell is_inverter]}]
}

# The net at a register's output, followed through buffers, is compared with a gate's input net.
proc source_net {net} {
  while 1 {
    set inst [[net_driver $net] getInst]
    if {![is_buffer $inst]} {
      return $net
    }
    set net [pin_net $inst A]
  }
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# TIMING
proc worst_slack_ps {min_max} {
  return [format %.1f [expr {[sta::worst_slack_cmd $min_max] * 1e12}]]
}

proc endpoint_slacks {} {
  set slacks [dict create]
  foreach pin [sta::endpoints] {
    dict set slacks [get_full_name $pin] [list [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $slacks
}

# Every end whose setup or hold slack moved by over 5 ps is written to the file, for the record to explain;
# the count returned leaves out the stage's own ends.
proc list_moved_ends {path slacks_before own_ends label} {
  set out [open $path w]
  set moved 0
  dict for {end slacks} [endpoint_slacks] {
    if {![dict exists $slacks_before $end]} {
      puts $out "$end new end"
      continue
    }
    lassign [dict get $slacks_before $end] setup_before hold_before
    lassign $slacks setup hold
    foreach {kind before value} [list setup $setup_before $setup hold $hold_before $hold] {
      # Ends without a check of this kind read as infinite.
      if {![string is double -strict $value] || ![string is double -strict $before]
          || abs($value) > 1e20 || abs($before) > 1e20} {
        if {$value ne $before} {
          puts $out "$end $kind $before to $value"
        }
        continue
      }
      if {abs($value - $before) > 5.0} {
        set text [format "%s %s %.1f to %.1f ps" $end $kind $before $value]
        if {$end ni $own_ends} {
          incr moved
          set text "$text (outside the $label)"
        }
        puts $out $text
      }
    }
  }
  close $out
  return $moved
}

# SCAN CHAINS
# Repair put buffers and inverter pairs on some scan paths, so both are followed, a few levels deep.
proc scan_loads {net {depth 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ([string match scan_out_buffer_* [$inst getName]] && $pin eq "A")} {
      lappend loads $inst
    } elseif {$depth < 4 && [$iterm isInputSignal] && ([is_buffer $inst] || [is_inverter $inst])} {
      lappend loads {*}[scan_loads [pin_net $inst Y] [expr {$depth + 1}]]
    }
  }
  return $loads
}

# Each chain is traced from its scan_in port and must give the planned order; the file lists it.
proc trace_chains {chains path} {
  set out [open $path w]
  foreach chain [lsort -integer [dict keys $chains]] {
    set traced {}
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        error "$::stage_tag: chain $chain has [llength $loads] scan loads after [lindex $traced end]"
      }
      set inst [lindex $loads 0]
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        break
      }
      lappend traced [$inst getName]
      set net [pin_net $inst QN]
    }
    if {[$inst getName] ne "scan_out_buffer_$chain" || $traced ne [dict get $chains $chain]} {
      error "$::stage_tag: chain $chain as traced differs from the planned order"
    }
    foreach name $traced {
      puts $out "$chain $name"
    }
  }
  close $out
}
