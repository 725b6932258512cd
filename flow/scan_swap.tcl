source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/floorplan/rop_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# SWAP
# The scan flop has more pins than the plain one, so each flop is built anew
# under its own name with the same nets, scan enable on SE and SI left for stitching.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "scan: $swapped flops swapped"

# Any register without a scan twin left over breaks full scan.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set master_name [$master getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    error "register [$inst getName] ($master_name) has no scan flop"
  }
}

file mkdir $build_dir/scan
write_db $build_dir/scan/rop_scan.odb
