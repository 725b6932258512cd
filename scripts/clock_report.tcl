source $::env(ROP_SETTINGS)
set corner $::env(ROP_CORNER)
set record_file $::env(ROP_CLOCK_RECORD)
set ideal_clock $::env(ROP_IDEAL_CLOCK)

# LIBRARIES
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lib $slow_libs {
  set corner_lib [string map [list _SS_ _${corner}_] $lib]
  if {![file exists $corner_lib]} {
    error "no $corner library for [file tail $lib]"
  }
  read_liberty $corner_lib
}
# The macro has a typical view only, which stands for every corner.
read_liberty $macro_lib

# LAYOUT
read_def $::env(ROP_CLOCK_DEF)
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# CONSTRAINTS
if {!$ideal_clock} {
  set ::clock_tree_built 1
}
read_sdc $::env(ROP_CLOCK_SDC)

# PARASITICS
if {$routed} {
  # The kit has one set of extraction rules, so the first corner's parasitics serve the others.
  set spef_file $::env(ROP_CLOCK_SPEF)
  if {![file exists $spef_file]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
  }
  read_spef $spef_file
  set parasitics extracted
} else {
  source $rc_script
  estimate_parasitics -placement
  set parasitics estimated
}

set record [open $record_file w]
puts $record "CORNER $corner"
puts $record "PARASITICS $parasitics"
puts $record "CLOCK [expr {$ideal_clock ? "ideal" : "propagated"}]"

# TREE
# A clock pin of a register, gate or macro on the port's own net means that no tree was built.
set direct 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "" && [get_property $pin is_clock]} {
        incr direct
      }
    }
  }
}
puts $record "DIRECT $direct"

# CLOCK PINS
# Early and late arrival of the rising edge, and the worse slew.
# A pin that no clock reaches reads as 0 ps, so it is marked instead.
proc arrival_record {kind pin} {
  if {[llength [get_property $pin clocks]] == 0} {
    return "$kind none none none [get_full_name $pin]"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max]
  return [format "%s %.2f %.2f %.2f %s" $kind $early $late $slew [get_full_name $pin]]
}

# Spare flops keep their clock pin on a tie low cell until a fix joins them to the tree.
proc tie_low_driven {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    if {[string match TIELO* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

set macro_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_cells [$inst getName]
  }
}
puts $record "MACROS [llength $macro_cells]"
foreach name $macro_cells {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "is_clock==1"] {
    puts $record [arrival_record MACRO $pin]
  }
}

# Every register of the block takes the rising edge, which is the one measured.
puts $record "FALLING [llength [all_registers -fall_clock [all_clocks] -edge_triggered]]"
set register_cells {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {$cell in $macro_cells} {
    continue
  }
  dict set register_cells $cell 1
  puts $record [arrival_record REGISTER $pin]
  if {[llength [get_property $pin clocks]] == 0 && [tie_low_driven $pin]} {
    puts $record "TIELO [get_full_name $pin]"
  }
}

# PORT REGISTERS
proc instance_of {pin} {
  if {[catch {get_full_name [get_cells -of_objects $pin]} name]} {
    return ""
  }
  return $name
}

# The scan ports carry only the shift mode's paths, and clk is the clock itself.
proc functional_ports {ports} {
  lmap port $ports {
    set name [get_full_name $port]
    if {$name eq "clk" || [string match scan_* $name]} {
      continue
    }
    set port
  }
}
set inputs [functional_ports [all_inputs]]
set outputs [functional_ports [all_outputs]]
puts $record "PORTS [llength $inputs] [llength $outputs]"

foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs timing] {
  set cell [instance_of $pin]
  if {[dict exists $register_cells $cell]} {
    puts $record "INPUT $cell"
  } else {
    puts $record "OTHER [get_full_name $pin]"
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat -trace_arcs timing] {
  set cell [instance_of $pin]
  if {[dict exists $register_cells $cell]} {
    puts $record "OUTPUT $cell"
  } else {
    puts $record "OTHER [get_full_name $pin]"
  }
}

puts $record "END"
close $record
