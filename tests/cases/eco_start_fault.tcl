# A start database for the ECO stage whose state copy takes STATE bit 114 where its reset gate should take
# bit 113, so that the stage's check of the reset gate must stop.
source flow/settings.tcl

read_db $::env(ROP_FAULT_START)/final/rop.odb
set block [ord::get_db_block]

proc register {prefix} {
  foreach inst [$::block getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      return $inst
    }
  }
  error "no register $prefix"
}

set state_flop [register {u_coverage.alpha_to_coverage$}]
set gate_net [[$state_flop findITerm D] getNet]
foreach iterm [$gate_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  }
}
set bit_113 [[[register {u_input.in_data[113]$}] findITerm QN] getNet]
set bit_114 [[[register {u_input.in_data[114]$}] findITerm QN] getNet]
set swapped 0
foreach iterm [$gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] eq $bit_113} {
    $iterm disconnect
    $iterm connect $bit_114
    incr swapped
  }
}
if {$swapped != 1} {
  error "the reset gate [$gate getName] takes bit 113 on $swapped inputs, not on one"
}

file mkdir $::env(ROP_FAULT_OUT)/final
write_db $::env(ROP_FAULT_OUT)/final/rop.odb
foreach file {rop.spef scan_chains.txt} {
  file copy -force $::env(ROP_FAULT_START)/final/$file $::env(ROP_FAULT_OUT)/final/$file
}
puts "eco fault: [$gate getName] takes bit 114 in place of bit 113"
