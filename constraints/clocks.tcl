# CORE CLOCK
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file macros have only a typical Liberty view, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# TEST MODE
# Case analysis fixes the mode. scan_en is 0 in func, and 1 in shift, where it opens every clock gate and
# selects the scan inputs of the flops. The layout flow leaves it free, so that both modes get hold repair.
if {$scan_mode ne "free"} {
  set_case_analysis $scan_mode [get_ports scan_en]
}
