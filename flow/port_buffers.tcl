# Puts a buffer of the given master between an input port and all its loads, at the port's pin. Repair
# must not take it out again, so it is kept as it is.
proc insert_port_buffer {block bterm master} {
  set net [$bterm getNet]
  set plain_name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master "port_buffer_$plain_name"]
  set buffered_net [odb::dbNet_create $block "${plain_name}_buffered"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered_net
  set pin_box [$bterm getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $buffer
}
