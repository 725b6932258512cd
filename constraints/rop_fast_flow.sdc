set constraints [file dirname [info script]]

set clock_period 833                    ;# ps, the function clock of the speed grade
set scan_mode free

array set port_budget {
  west       420
  east_mask  470
  east_pixel 380
  north      510
}

source [file join $constraints clocks.tcl]
source [file join $constraints ports.tcl]

# SCAN PORTS
# Scan ports switch only in the shift mode, whose 10 ns period their setup checks belong to. Here they keep
# their hold checks alone, so that the shift paths get hold repair without a setup target at 833 ps.
set_false_path -setup -from [get_ports {scan_en scan_in*}]
set_false_path -setup -to [get_ports scan_out*]
