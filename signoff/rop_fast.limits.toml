# Kefalonia-ROP speed grade: the specification's limits for the level rop at 1.2 GHz (both outlines)

kind = "block"
kit = "asap7"
cells = 34000                       # twice the corrected estimate of 17,000 cells at eight lanes

[limits]
ir_drop_pct = 3.0                   # static drop on VDD and on VSS

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[power.macro_mw]
fakeregfile_128x64 = 3.4            # 3 mW at 1.06 GHz, scaled with the clock to 1.2 GHz

# CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833                   # 1.2 GHz at SS
uncertainty_ns = [0.008, 0.028]     # hold, setup

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                    # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.028]

# PORTS IN FUNCTIONAL MODE
# The neighbours' budgets stay in picoseconds: their logic and wires do not shrink with the period.
[[timing.port]]
name = "w_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "e_mask_*"
modes = ["func"]
output_ns = [0.0, 0.470]
load_ff = 4.0

[[timing.port]]
name = "e_pix_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"                          # north: clock, reset, scan and query results
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# PORTS IN SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# GOALS FROM THE TESTBENCH'S WORKLOAD RUN
[[goal]]
figure = "bench_cycles_per_quad"    # FIGURE cycles_per_quad: sustained quads, sender always valid
max = 2.0

[[goal]]
figure = "bench_resolve_cycles"     # FIGURE resolve_cycles: first to last resolved pair, e_pix_ready high
max = 128

[[goal]]
figure = "bench_mask_latency"       # FIGURE mask_latency: accepting edge to e_mask_valid, in cycles
max = 12

# OUTLINE OF THE BASE
[[goal]]
figure = "die_area_um2"             # the base outline of 1.06 GHz, kept: 120.528 x 75.330 um
max = 9080
