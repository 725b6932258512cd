set constraints [file dirname [info script]]

set clock_period 833                    ;# ps, 1.2 GHz
set scan_mode 0

array set port_budget {
  west       420
  east_mask  470
  east_pixel 380
  north      510
}

source [file join $constraints clocks.tcl]
source [file join $constraints ports.tcl]
