source flow/settings.tcl
require_tool_options
set_thread_count $thread_count
source flow/read_corners.tcl
source flow/spare_plan.tcl
source flow/stage_procs.tcl
set stage_tag metal

# The start is release 1.3's final database of the same outline. Revision B takes the base's spares and
# chain place by name, so that both outlines keep one netlist and one chain order.
set start_dir [setting_from_env ROP_METAL_START build/rop_spare]
set cut_file [setting_from_env ROP_METAL_CUTS $build_dir/metal/cut_points.tcl]
set plan_in [setting_from_env ROP_METAL_PLAN ""]
set metal_layers {M1 M2 M3 M4 M5}

read_db $start_dir/final/rop.odb
set ::clock_tree_built 1
read_sdc $flow_sdc_file
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $start_dir/final/rop.spef

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal_dir $build_dir/metal
set final_dir $build_dir/final
file mkdir $metal_dir $final_dir

# OBJECTS BY RTL NAME
read_registers

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no cell $name in the start database"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "metal: no net $name in the start database"
  }
  return $net
}

# The state copy's register gives the gated clock, the scan enable, its QN and, through its reset gate
# NOR(~bit 113, reset), the reset net.
set state_flop [register u_coverage.alpha_to_coverage]
set state_clock_net [pin_net $state_flop CLK]
set enabled_n_net [pin_net $state_flop QN]
set reset_gate [[net_driver [source_net [pin_net $state_flop D]]] getInst]
set bit_113 [pin_net [register "u_input.in_data\[113\]"] QN]
set bit_120 [pin_net [register "u_input.in_data\[120\]"] QN]
set data_inputs 0
set reset_inputs {}
foreach iterm [$reset_gate getITerms] {
  if {[$iterm isInputSignal]} {
    if {[source_net [$iterm getNet]] eq $bit_113} {
      incr data_inputs
    } else {
      lappend reset_inputs [$iterm getNet]
    }
  }
}
if {![string match NOR2* [[$reset_gate getMaster] getName]] || $data_inputs != 1 || [llength $reset_inputs] != 1} {
  error "metal: the state copy's reset gate [$reset_gate getName] is not NOR(~bit 113, reset)"
}
set reset_net [lindex $reset_inputs 0]

# The reset net runs on M6 and M7 in the base, so the new register's reset is taken from the register
# behind its inverter, through a spare inverter of its own placed next to that inverter.
set reset_inverter [[net_driver $reset_net] getInst]
set reset_n_net [pin_net $reset_inverter A]
set reset_register [[net_driver $reset_n_net] getInst]
if {![is_inverter $reset_inverter] || ![[$reset_register getMaster] isSequential]} {
  error "metal: the reset net [$reset_net getName] is not an inverter of a register's QN"
}

# Nets found by function in the coverage lanes (scripts/metal_cut_points.py).
set cut_points [dict create]
source $cut_file
set groups [lsort -integer [dict keys $cut_points]]
if {[llength $groups] != 2} {
  error "metal: $cut_file gives [llength $groups] pixel groups, not 2"
}
proc cut {group role} {
  return [dict get $::cut_points $group $role]
}
puts "metal: state clock [$state_clock_net getName], reset [$reset_net getName]"

# Nets with wiring above M5 in the start. Such a net may gain pins, since its wiring stays, but may not lose
# one, since a net that loses a pin is routed again whole.
set high_file $metal_dir/nets_above_m5.txt
exec python3 scripts/compare_layers.py --start $start_dir/final/rop.def --allowed [join $metal_layers ,] \
  --report $high_file
set high_nets [dict create]
set file [open $high_file]
while {[gets $file line] >= 0} {
  if {![string match #* $line]} {
    dict set high_nets $line 1
  }
}
close $file

# TIMING BEFORE
proc pin_slack {inst pin min_max} {
  return [get_property [get_pins "[$inst getName]/$pin"] [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]]
}

set before [open $metal_dir/timing_before.txt w]
puts $before "setup_worst_slack_ps [worst_slack_ps max]"
puts $before "hold_worst_slack_ps [worst_slack_ps min]"
set electrical_before [dict create]
foreach kind {slew capacitance fanout} {
  dict set electrical_before $kind [sta::max_${kind}_violation_count]
  puts $before "max_${kind}_violations [dict get $electrical_before $kind]"
}
foreach group $groups {
  foreach lane {0 1 2 3} {
    set flop [find_inst [cut $group lane${lane}_flop]]
    puts $before [format "%s/D setup %.1f hold %.1f" [$flop getName] [pin_slack $flop D max] [pin_slack $flop D min]]
  }
}
close $before
set slacks_before [endpoint_slacks]

# START STATE
# Every cell, fill and decap included, keeps its master, place and orientation.
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      lappend start_open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# Planted fault: the stage places no cell, so its own test moves one by a site here.
if {[info exists ::env(ROP_FAULT_MOVE)]} {
  set inst [find_inst $::env(ROP_FAULT_MOVE)]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [[[$inst getMaster] getSite] getWidth]}] $y
}

# FREE SPARES
# A spare is free while every input is on its own cluster's tie nets and its output drives nothing.
proc spare_kind {inst} {
  if {[regexp "^${::spare_prefix}(\\d+)_(\[a-z0-9\]+)_(\\d+)\$" [$inst getName] -> cluster kind index]} {
    return [list $cluster $kind]
  }
  return {}
}

proc is_free {inst} {
  lassign [spare_kind $inst] cluster kind
  if {$cluster eq ""} {
    return 0
  }
  set ties [list ${::spare_prefix}${cluster}_low ${::spare_prefix}${cluster}_high]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ni $ties)} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

set free_spares [dict create]
foreach inst [$block getInsts] {
  if {[is_free $inst]} {
    dict lappend free_spares [lindex [spare_kind $inst] 1] $inst
  }
}

# The spare of a kind nearest to the centroid of the cells that it joins, or the base's choice by name.
set plan_taken [dict create]
if {$plan_in ne ""} {
  set file [open $plan_in]
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "spare"} {
      dict set plan_taken [lindex $words 1] [lindex $words 2]
    }
  }
  close $file
}

set taken [dict create]
proc take_spare {role kind anchors} {
  set x 0.0
  set y 0.0
  foreach inst $anchors {
    lassign [inst_center $inst] ax ay
    set x [expr {$x + $ax / [llength $anchors]}]
    set y [expr {$y + $ay / [llength $anchors]}]
  }
  set best ""
  if {[dict exists $::plan_taken $role]} {
    set inst [$::block findInst [dict get $::plan_taken $role]]
    if {$inst eq "NULL" || [lsearch -exact [dict get $::free_spares $kind] $inst] < 0} {
      error "metal: the base's spare [dict get $::plan_taken $role] for $role is not a free $kind here"
    }
    lassign [inst_center $inst] sx sy
    set best [list [expr {abs($sx - $x) + abs($sy - $y)}] $inst]
  } elseif {$::plan_in ne ""} {
    error "metal: $::plan_in names no spare for $role"
  } else {
    foreach inst [dict get $::free_spares $kind] {
      lassign [inst_center $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $inst]
      }
    }
    if {$best eq ""} {
      error "metal: no free $kind spare is left for $role"
    }
  }
  lassign $best distance inst
  dict set ::free_spares $kind [lsearch -all -inline -not -exact [dict get $::free_spares $kind] $inst]
  dict set ::taken $role [list $inst $distance]
  return $inst
}

# CONNECTIONS
set changed_nets {}
set pin_moves {}

proc note_net {net} {
  if {[$net getName] ni $::changed_nets} {
    lappend ::changed_nets [$net getName]
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  note_net $net
  return $net
}

# A net that loses a pin keeps a stub of wire on it, so it is routed again whole; a start net that only
# gains pins keeps its wiring, and the router adds the branches.
set stripped_nets {}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: [[$inst getMaster] getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set old_name -
  if {$old ne "NULL"} {
    $iterm disconnect
    note_net $old
    set old_name [$old getName]
    if {$old_name ni $::stripped_nets} {
      lappend ::stripped_nets $old_name
    }
  }
  # Planted fault: the pin is left open once off its tie.
  if {[info exists ::env(ROP_FAULT_OPEN)] && "[$inst getName]/$pin" eq $::env(ROP_FAULT_OPEN)} {
    return
  }
  $iterm connect $net
  note_net $net
  lappend ::pin_moves [list [$inst getName]/$pin $old_name [$net getName]]
}

# The global router takes its layers when the incremental session starts, so the changed nets' guides stand
# on M2 to M5.
set_routing_layers -signal M2-M5 -clock M2-M5
global_route -start_incremental

# The new state register: the spare flop on the state copy's gated clock, with D = NOR(~bit 120, reset).
set anchors [list $state_flop [register "u_coverage.dither"] $reset_gate]
set order_flop [take_spare order_flop flop $anchors]
set order_reset [take_spare order_reset nor2 [list $order_flop [register "u_input.in_data\[120\]"]]]
set reset_copy [take_spare reset_inv inv [list $reset_inverter]]
set order_reset_net [new_net eco14_order_reset]
set order_next [new_net eco14_order_next]
set order_n [new_net eco14_order_n]
connect $reset_copy A $reset_n_net
connect $reset_copy Y $order_reset_net
connect $order_reset A $bit_120
connect $order_reset B $order_reset_net
connect $order_reset Y $order_next
connect $order_flop CLK $state_clock_net
connect $order_flop D $order_next
# SE joins the scan enable net of the nearest register whose net has no wiring above M5.
lassign [inst_center $order_flop] x y
set best ""
dict for {name inst} $registers {
  if {[string match $spare_prefix* [$inst getName]] || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [dict exists $high_nets [$net getName]]} {
    continue
  }
  lassign [inst_center $inst] rx ry
  set distance [expr {abs($rx - $x) + abs($ry - $y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $net]
  }
}
if {$best eq ""} {
  error "metal: no scan enable net without wiring above M5"
}
set scan_enable_net [lindex $best 1]
puts "metal: scan enable [$scan_enable_net getName]"
connect $order_flop SE $scan_enable_net
connect $order_flop QN $order_n

# oa = order & alpha_to_coverage, as NOR of the two QN nets.
set lane_cells {}
foreach group $groups {
  foreach lane {1 2 3} {
    lappend lane_cells [find_inst [cut $group lane${lane}_and]]
  }
}
set order_and [take_spare order_and nor2 [list $order_flop $state_flop {*}$lane_cells]]
set order_on [new_net eco14_order_on]
connect $order_and A $order_n
connect $order_and B $enabled_n_net
connect $order_and Y $order_on

foreach group $groups {
  set prefix eco14_group${group}
  # Sample 1: D[1] & ~((P | Q) & oa), with P | Q = ~m[2].
  set flop [find_inst [cut $group lane1_flop]]
  set gate [take_spare g${group}_sample1_oai oai21 [list $flop]]
  set keep [new_net ${prefix}_sample1_keep]
  connect $gate A1 [find_net [cut $group lane1_p]]
  connect $gate A2 [find_net [cut $group lane1_q]]
  connect $gate B $order_on
  connect $gate Y $keep
  set and [take_spare g${group}_sample1_and and2 [list $flop]]
  set next [new_net ${prefix}_sample1_next]
  connect $and A [find_net [cut $group lane1_d]]
  connect $and B $keep
  connect $and Y $next
  connect $flop D $next

  # Sample 2: the cluster's one OAI21 is taken, so an OR2 and a NAND2 build the second.
  set flop [find_inst [cut $group lane2_flop]]
  set or [take_spare g${group}_sample2_or or2 [list $flop]]
  set low [new_net ${prefix}_sample2_low]
  connect $or A [find_net [cut $group lane2_p]]
  connect $or B [find_net [cut $group lane2_q]]
  connect $or Y $low
  set nand [take_spare g${group}_sample2_nand nand2 [list $flop]]
  set keep [new_net ${prefix}_sample2_keep]
  connect $nand A $low
  connect $nand B $order_on
  connect $nand Y $keep
  set and [take_spare g${group}_sample2_and and2 [list $flop]]
  set next [new_net ${prefix}_sample2_next]
  connect $and A [find_net [cut $group lane2_d]]
  connect $and B $keep
  connect $and Y $next
  connect $flop D $next

  # Sample 3: RSM[3] | (oa & RS[3] & m[1]) into 1.2's AND; the AOI22 with both B pins on RSM[3] is an AOI21.
  set and [find_inst [cut $group lane3_and]]
  set coverage [find_net [cut $group lane3_coverage]]
  set gate [take_spare g${group}_sample3_aoi aoi21 [list $and]]
  set wide [new_net ${prefix}_sample3_wide]
  connect $gate A1 [find_net [cut $group lane3_p]]
  connect $gate A2 [find_net [cut $group lane3_q]]
  connect $gate B [find_net [cut $group lane3_r]]
  connect $gate Y $wide
  set mux [take_spare g${group}_sample3_mux aoi22 [list $and]]
  set cover_n [new_net ${prefix}_sample3_cover_n]
  connect $mux A1 $order_on
  connect $mux A2 $wide
  connect $mux B1 $coverage
  connect $mux B2 $coverage
  connect $mux Y $cover_n
  set inv [take_spare g${group}_sample3_inv inv [list $and]]
  set cover [new_net ${prefix}_sample3_cover]
  connect $inv A $cover_n
  connect $inv Y $cover
  set and_pins [lmap iterm [$coverage getITerms] {expr {[$iterm getInst] eq $and ? [[$iterm getMTerm] getName] : [continue]}}]
  if {[llength $and_pins] != 1} {
    error "metal: release 1.2's AND [$and getName] takes the lane's coverage on [llength $and_pins] pins"
  }
  connect $and [lindex $and_pins 0] $cover
}

# SCAN
# The new register joins a chain of 291 flops ahead of that chain's flop nearest to it, never ahead of a
# chain's first flop. Revision B repeats the base's place.
set chains [dict create]
set chain_file [open $start_dir/final/scan_chains.txt]
while {[gets $chain_file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 2} {
    dict lappend chains [lindex $words 0] [lindex $words 1]
  }
}
close $chain_file
set longest 0
dict for {chain flops} $chains {
  set longest [expr {max($longest, [llength $flops])}]
}

set stitch ""
if {$plan_in ne ""} {
  set file [open $plan_in]
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "stitch"} {
      set stitch [lrange $words 1 2]
    }
  }
  close $file
  if {$stitch eq ""} {
    error "metal: $plan_in gives no chain place"
  }
} else {
  lassign [inst_center $order_flop] x y
  set best ""
  dict for {chain flops} $chains {
    if {[llength $flops] >= $longest} {
      continue
    }
    foreach name [lrange $flops 1 end] {
      if {[dict exists $high_nets [[pin_net [find_inst $name] SI] getName]]} {
        continue
      }
      lassign [inst_center [find_inst $name]] fx fy
      set distance [expr {hypot($fx - $x, $fy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $chain $name]
      }
    }
  }
  if {$best eq ""} {
    error "metal: no chain is short enough for the new register"
  }
  set stitch [lrange $best 1 2]
}
lassign $stitch stitch_chain next_name
set next_flop [$block findInst $next_name]
if {$next_flop eq "NULL" || [lsearch -exact [dict get $chains $stitch_chain] $next_name] <= 0} {
  error "metal: $next_name is not a flop of chain $stitch_chain after its first"
}
connect $order_flop SI [pin_net $next_flop SI]
connect $next_flop SI $order_n
set flops [dict get $chains $stitch_chain]
dict set chains $stitch_chain [linsert $flops [lsearch -exact $flops $next_name] [$order_flop getName]]

# HOLD ON THE NEW PATHS
# New nets are timed by their pins alone here. An end under the global route's margin at FF takes the
# nearest free hold buffer at its pin, and another in series if still short; three at one end stop the stage.
proc patch_pins {} {
  set pins [list [list $::order_flop D] [list $::order_flop SI] [list $::next_flop SI]]
  foreach group $::groups {
    foreach lane {0 1 2 3} {
      lappend pins [list [find_inst [cut $group lane${lane}_flop]] D]
    }
  }
  return $pins
}

set hold_taken 0
foreach end [patch_pins] {
  lassign $end inst pin
  set slack [pin_slack $inst $pin min]
  set end_buffers 0
  while {$slack < $route_hold_margin} {
    if {$end_buffers == 3} {
      error "metal: [$inst getName]/$pin hold slack [format %.1f $slack] ps is under the margin of\
        $route_hold_margin ps after 3 hold buffers"
    }
    incr end_buffers
    incr hold_taken
    set kind [expr {[dict exists $free_spares hold1] && [llength [dict get $free_spares hold1]] ? "hold1" : "hold4"}]
    set buffer [take_spare hold${hold_taken} $kind [list $inst]]
    set buffered [new_net eco14_hold${hold_taken}]
    connect $buffer A [pin_net $inst $pin]
    connect $buffer Y $buffered
    connect $inst $pin $buffered
    set slack [pin_slack $inst $pin min]
    puts "metal: [$inst getName]/$pin hold slack [format %.1f $slack] ps after [$buffer getName]"
  }
}

# START CELLS AND INPUTS
set changed {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} {
    lappend changed "[$inst getName] added"
  }
}
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend changed "$name removed"
  } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    lappend changed "$name moved or resized"
  }
}
if {[llength $changed] > 0} {
  error "metal: [llength $changed] cells of the start changed: [lrange $changed 0 4]"
}

set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && $pin ni $start_open} {
      lappend floating $pin
    }
  }
}
foreach kind [dict keys $free_spares] {
  foreach inst [dict get $free_spares $kind] {
    if {![is_free $inst]} {
      lappend floating "[$inst getName] untied"
    }
  }
}
if {[llength $floating] > 0} {
  error "metal: [llength $floating] inputs are left floating: [lrange $floating 0 4]"
}

# A net with wiring above M5 is held while the router works, so it can neither gain nor lose a pin.
set kept_high {}
foreach name $changed_nets {
  if {[dict exists $high_nets $name]} {
    lappend kept_high $name
  }
}
if {[llength $kept_high] > 0} {
  error "metal: [llength $kept_high] nets change pins and have wiring above M5: [lrange $kept_high 0 4]"
}

# ROUTING
# The nets that lost a pin lose their wires; the others keep theirs.
foreach name $stripped_nets {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set_routing_layers -signal $signal_layers -clock $clock_layers
# With a top layer of M5 the detailed router routes again every net with wire above it (DRT-9675, 2,328
# nets), and a higher one lets long new nets climb to M6 and M7 off their guides. The nets with wiring above
# M5 are therefore held as special wiring while the changed nets are routed up to M5, and given back after.
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $high_nets [$net getName]] && ![$net isSpecial]} {
    $net setSpecial
    lappend held_nets $net
  }
}

# Planted faults: obstructions on M1 and M2 over the bounding box of a pin that the change wires, given as
# instance/pin. ROP_FAULT_BLOCK puts them in before the router, which must reach the pin through them, and
# ROP_FAULT_BLOCK_AFTER after its report is read, over wires that the router can no longer move.
proc block_pin {inst_pin} {
  lassign [split $inst_pin /] name pin
  set box [[[find_inst $name] findITerm $pin] getBBox]
  foreach layer {M1 M2} {
    odb::dbObstruction_create $::block [[$::db getTech] findLayer $layer] [$box xMin] [$box yMin] [$box xMax] \
      [$box yMax]
  }
}

if {[info exists ::env(ROP_FAULT_BLOCK)]} {
  block_pin $::env(ROP_FAULT_BLOCK)
}

# The router's own report of what it left must be empty as well as the check after it.
set route_report $metal_dir/route_drc.rpt
file delete $route_report
detailed_route -output_drc $route_report -droute_end_iter 64 -verbose 1 -top_routing_layer M5
if {![file exists $route_report]} {
  error "metal: the router wrote no report ($route_report)"
}
set file [open $route_report]
set report [read $file]
close $file
set left [regexp -all -line {^\s*violation type:} $report]
if {$left == 0 && [string trim $report] ne ""} {
  error "metal: no violation could be read from the router's report ($route_report)"
}
if {$left > 0} {
  error "metal: $left routing violations in the router's report with the nets above M5 held ($route_report)"
}
if {[info exists ::env(ROP_FAULT_BLOCK_AFTER)]} {
  block_pin $::env(ROP_FAULT_BLOCK_AFTER)
}
foreach net $held_nets {
  $net clearSpecial
}
detailed_route -check_only -top_routing_layer [lindex [split $signal_layers -] end] -output_drc $metal_dir/check_drc.rpt
set violations [exec sh -c "grep -c violation $metal_dir/check_drc.rpt || true"]
if {$violations > 0} {
  error "metal: $violations routing violations with every net given back ($metal_dir/check_drc.rpt)"
}
global_connect

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# CHAIN FILE
trace_chains $chains $metal_dir/scan_chains.txt

# PLAN AND CHANGE LIST
set plan_out [open $metal_dir/plan.txt w]
set changes [open $metal_dir/change_list.txt w]
puts $changes "# metal-only change of release 1.4, written by flow/metal_alpha_order.tcl"
puts $changes "# spare role instance cell cluster x_um y_um distance_um (Manhattan, to the cells it joins)"
dict for {role entry} $taken {
  lassign $entry inst distance
  lassign [spare_kind $inst] cluster
  lassign [inst_center $inst] x y
  puts $plan_out "spare $role [$inst getName]"
  puts $changes [format "spare %s %s %s %s %.3f %.3f %.2f" $role [$inst getName] [[$inst getMaster] getName] \
    $cluster $x $y $distance]
}
puts $plan_out "stitch $stitch_chain $next_name"
close $plan_out
puts $changes "# stitch chain next_flop"
puts $changes "stitch $stitch_chain $next_name"
puts $changes "# pin instance/pin old_net new_net"
foreach move $pin_moves {
  puts $changes "pin [join $move { }]"
}
puts $changes "# net name (pins changed, wires routed again)"
foreach name $changed_nets {
  puts $changes "net $name"
}
close $changes

set unused [open $metal_dir/spares_unused.txt w]
puts $unused "# spares left free after release 1.4: instance cell cluster x_um y_um"
foreach inst [$block getInsts] {
  if {[is_free $inst]} {
    lassign [spare_kind $inst] cluster
    lassign [inst_center $inst] x y
    puts $unused [format "%s %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $cluster $x $y]
  }
}
close $unused

# SAVE
write_db $final_dir/rop.odb
write_def $final_dir/rop.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $final_dir/rop.v
write_sdc $final_dir/rop.sdc
file copy -force $metal_dir/scan_chains.txt $final_dir/scan_chains.txt

# LAYERS
# Every wire and via above M5, special wiring included, must stand as 1.3 left it.
# A planted list (ROP_FAULT_LAYERS) stands in for a change outside M1 to M5 in the stage's own test.
set final_layers [setting_from_env ROP_FAULT_LAYERS [join $metal_layers ,]]
set compare [list python3 scripts/compare_layers.py --start $start_dir/final/rop.def --final $final_dir/rop.def \
  --allowed $final_layers --report $metal_dir/layers.txt]
if {[catch {exec {*}$compare} message]} {
  error "metal: wiring outside $final_layers changed: $message"
}
puts $message

# TIMING AFTER
# The timer keeps the start's parasitics after an extraction, so the new ones are read back.
extract_parasitics -ext_model_file $extraction_rules
write_spef $final_dir/rop.spef
read_spef $final_dir/rop.spef
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $final_dir/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $final_dir/hold_paths.rpt
report_clock_skew > $final_dir/clock_skew.rpt
set after [open $metal_dir/timing_after.txt w]
puts $after "setup_worst_slack_ps [worst_slack_ps max]"
puts $after "hold_worst_slack_ps [worst_slack_ps min]"
set missed {}
set new_ends [patch_pins]
foreach end $new_ends {
  lassign $end inst pin
  set setup [pin_slack $inst $pin max]
  set hold [pin_slack $inst $pin min]
  puts $after [format "%s/%s setup %.1f hold %.1f" [$inst getName] $pin $setup $hold]
  if {$setup < 0 || $hold < 0} {
    lappend missed "[$inst getName]/$pin"
  }
}
# Planted fault: limits given as pairs of kind and value, such as "fanout 4", apply to the count after only.
if {[info exists ::env(ROP_FAULT_LIMITS)]} {
  foreach {kind value} $::env(ROP_FAULT_LIMITS) {
    set_max_[dict get {slew transition capacitance capacitance fanout fanout} $kind] $value [current_design]
  }
}
foreach kind {slew capacitance fanout} {
  set count [sta::max_${kind}_violation_count]
  puts $after "max_${kind}_violations $count"
  if {$count > [dict get $electrical_before $kind]} {
    lappend missed "max $kind ($count violations)"
  }
}
foreach {kind slack} [list setup [sta::worst_slack_cmd max] hold [sta::worst_slack_cmd min]] {
  if {$slack < 0} {
    lappend missed "the design's worst $kind slack"
  }
}
close $after

# Every other end whose setup or hold slack moved by over 5 ps is listed, for the record to explain.
set end_names [lmap end $new_ends {string map {\\ {}} "[[lindex $end 0] getName]/[lindex $end 1]"}]
set moved [list_moved_ends $metal_dir/slack_changes.txt $slacks_before $end_names change]
puts "metal: $moved ends outside the change moved by over 5 ps ($metal_dir/slack_changes.txt)"
puts "metal: [dict size $taken] spares taken, [llength $pin_moves] pins moved, [llength $changed_nets] nets changed"
puts [exec cat $metal_dir/timing_before.txt $metal_dir/timing_after.txt]
if {[llength $missed] > 0} {
  error "metal: the change misses timing at $missed"
}
