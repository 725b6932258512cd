source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/scan/rop_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and a mesh on M8 and M9 that gives
# the block pins. M7 carries no strap, so the M5 to M8 vias stack through it.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M8 $m8_strap M9 $m9_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Wider cut pitches keep the stacked vias within the via spacing rules of V6 and V8.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $m5_m8_cut_pitch -max_rows $m5_m8_cut_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# MACRO GRID
# The M5 straps of the core grid cross the macros' M4 supply stripes.
define_pdn_grid -name macros -macro -cells $macro_master -halo [list $macro_halo] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# CHECKS
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Each macro needs a VDD and a VSS strap on M5 over its supply stripes, joined by vias.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left [$box xMin]
  set right [$box xMax]
  set bottom [$box yMin]
  set top [$box yMax]
  foreach net_name {VDD VSS} {
    set straps 0
    set vias 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox xMin] < $left || [$sbox xMax] > $right || [$sbox yMax] < $bottom || [$sbox yMin] > $top} {
          continue
        }
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M4"} {
            incr vias
          }
        } elseif {[[$sbox getTechLayer] getName] eq "M5"} {
          incr straps
        }
      }
    }
    if {$straps == 0 || $vias == 0} {
      error "macro [$inst getName] has $straps M5 straps and $vias vias on $net_name"
    }
    puts "pdn: [$inst getName] $net_name $straps M5 straps, $vias vias to M4"
  }
}

file mkdir $build_dir/pdn
write_db $build_dir/pdn/rop_pdn.odb
write_def $build_dir/pdn/rop_pdn.def
