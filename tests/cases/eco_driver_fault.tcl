# A start database for the ECO stage whose state copy reset net is driven by INVxp67 in place of INVx2.
# The start keeps within the slew limit of 320 ps at SS (299 ps), and the four new reset gates take it past
# (388 ps), so that the stage's electrical check must stop.
source flow/settings.tcl

read_db $::env(ROP_FAULT_START)/final/rop.odb
set db [ord::get_db]
set block [ord::get_db_block]

proc register {prefix} {
  foreach inst [$::block getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      return $inst
    }
  }
  error "no register $prefix"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

# The reset gate's input that is not STATE bit 113
set gate [driver [[[register {u_coverage.alpha_to_coverage$}] findITerm D] getNet]]
set bit_113 [[[register {u_input.in_data[113]$}] findITerm QN] getNet]
set reset_net ""
foreach iterm [$gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne $bit_113} {
    set reset_net [$iterm getNet]
  }
}
if {$reset_net eq ""} {
  error "the reset gate [$gate getName] has no reset input"
}

# INVxp67's pins lie within INVx2's, so the routing to them stands.
set inverter [driver $reset_net]
set name [[$inverter getMaster] getName]
if {![regsub {^INVx2_} $name INVxp67_ weak_name]} {
  error "the reset net [$reset_net getName] is driven by $name, not by INVx2"
}
$inverter swapMaster [$db findMaster $weak_name]

file mkdir $::env(ROP_FAULT_OUT)/final
write_db $::env(ROP_FAULT_OUT)/final/rop.odb
foreach file {rop.spef scan_chains.txt} {
  file copy -force $::env(ROP_FAULT_START)/final/$file $::env(ROP_FAULT_OUT)/final/$file
}
puts "eco fault: [$inverter getName] on [$reset_net getName] is $weak_name"
