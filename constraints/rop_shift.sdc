set constraints [file dirname [info script]]

set clock_period 10000                  ;# ps, 100 MHz scan shift
set scan_mode 1

array set port_budget {
  west       5000
  east_mask  5000
  east_pixel 5000
  north      5000
}

source [file join $constraints clocks.tcl]
source [file join $constraints ports.tcl]
