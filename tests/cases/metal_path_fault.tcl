# A start database for the metal-only stage: release 1.2's planted start with the design's worst setup path
# in RVT, with the DEF and netlist that the metal-only stage also reads.
source tests/cases/eco_path_fault.tcl

write_def $::env(ROP_FAULT_OUT)/final/rop.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $::env(ROP_FAULT_OUT)/final/rop.v
