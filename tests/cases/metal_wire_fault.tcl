# A start database for the metal-only stage in which the net on one register pin (ROP_FAULT_REGISTER, an RTL
# name, and ROP_FAULT_PIN) gains wiring on M6. With ROP_FAULT_WIRE=stack it is a via stack from the net's
# highest point up to M6 with an M6 segment on top. With ROP_FAULT_WIRE=short it is a copy of the M6 segment
# of another net nearest to the pin, so that the two nets short on M6.
source flow/stage_procs.tcl
set stage_tag "metal fault"

read_db $::env(ROP_FAULT_START)/final/rop.odb
set tech [[ord::get_db] getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]

read_registers
set register_name $::env(ROP_FAULT_REGISTER)
set pin $::env(ROP_FAULT_PIN)
set net [pin_net [register $register_name] $pin]
set wire [$net getWire]
if {$wire eq "NULL"} {
  error "metal fault: [$net getName] has no wiring"
}
set box [[[register $register_name] findITerm $pin] getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia] && ![$iterator isPatch]} {
      lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc distance_to {x y x_min y_min x_max y_max} {
  return [expr {max($x_min - $x, 0, $x - $x_max) + max($y_min - $y, 0, $y - $y_max)}]
}

set encoder [odb::dbWireEncoder]
set kind $::env(ROP_FAULT_WIRE)
if {$kind eq "stack"} {
  # Highest wire of the net up to M5, nearest the pin
  set best ""
  foreach shape [wire_shapes $wire] {
    lassign $shape layer x_min y_min x_max y_max
    set level [$layer getRoutingLevel]
    if {$level > 5} {
      continue
    }
    set width [expr {min($x_max - $x_min, $y_max - $y_min)}]
    set x [expr {$x_min + $width / 2}]
    set y [expr {$y_min + $width / 2}]
    set distance [distance_to $pin_x $pin_y $x_min $y_min $x_max $y_max]
    if {$best eq "" || $level > [lindex $best 0] || ($level == [lindex $best 0] && $distance < [lindex $best 1])} {
      set best [list $level $distance $layer $x $y]
    }
  }
  if {$best eq ""} {
    error "metal fault: [$net getName] has no wire up to M5"
  }
  lassign $best level distance layer x y
  $encoder append $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint $x $y
  for {set level [$layer getRoutingLevel]} {$level < 6} {incr level} {
    $encoder addTechVia [$tech findVia VIA${level}[expr {$level + 1}]]
  }
  $encoder addPoint [expr {$x + 2 * $dbu}] $y
  $encoder end
  puts "metal fault: [$net getName] climbs from [$layer getName] to M6 at ($x $y)"
} elseif {$kind eq "short"} {
  set best ""
  foreach other [$block getNets] {
    if {$other eq $net || [$other getWire] eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes [$other getWire]] {
      lassign $shape layer x_min y_min x_max y_max
      if {$layer ne $m6} {
        continue
      }
      set distance [distance_to $pin_x $pin_y $x_min $y_min $x_max $y_max]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $other $x_min $y_min $x_max $y_max]
      }
    }
  }
  if {$best eq ""} {
    error "metal fault: no net has wiring on M6"
  }
  lassign $best distance other x_min y_min x_max y_max
  # Centre line of the segment, whose ends reach out by half its width
  set width [expr {min($x_max - $x_min, $y_max - $y_min)}]
  if {$x_max - $x_min >= $y_max - $y_min} {
    set ends [list [expr {$x_min + $width / 2}] [expr {($y_min + $y_max) / 2}] [expr {$x_max - $width / 2}] [expr {($y_min + $y_max) / 2}]]
  } else {
    set ends [list [expr {($x_min + $x_max) / 2}] [expr {$y_min + $width / 2}] [expr {($x_min + $x_max) / 2}] [expr {$y_max - $width / 2}]]
  }
  $encoder append $wire
  $encoder newPath $m6 ROUTED
  $encoder addPoint [lindex $ends 0] [lindex $ends 1]
  $encoder addPoint [lindex $ends 2] [lindex $ends 3]
  $encoder end
  puts "metal fault: [$net getName] shorts [$other getName] on M6 at ($ends)"
} else {
  error "metal fault: ROP_FAULT_WIRE is $kind, not stack or short"
}

# SAVE
# The netlist, parasitics and chains stand as in the start, since only wiring is added.
set out $::env(ROP_FAULT_OUT)/final
file mkdir $out
write_db $out/rop.odb
write_def $out/rop.def
foreach file {rop.v rop.spef scan_chains.txt} {
  file copy -force $::env(ROP_FAULT_START)/final/$file $out/$file
}
