name,figure,value
rop,bench_cycles_per_quad,2
rop,bench_mask_latency,8
rop,bench_resolve_cycles,128
rop,cell_area_um2,3214.76
rop,core_area_um2,8251.93
rop,die_area_um2,9079.37
rop,excepted_endpoints,0
rop,exceptions,1
rop,hold_slack_ns,0.007994
rop,period_ns,0.943
rop,power_mw,80.4133
rop,setup_slack_ns,0.038355
rop,synth_cells,16957
rop,timed_endpoints,21436
rop,wire_length_um,165827
rop_revb,bench_cycles_per_quad,2
rop_revb,bench_mask_latency,8
rop_revb,bench_resolve_cycles,128
rop_revb,cell_area_um2,3182.06
rop_revb,core_area_um2,7781.29
rop_revb,die_area_um2,8591.24
rop_revb,excepted_endpoints,0
rop_revb,exceptions,1
rop_revb,hold_slack_ns,0.005741
rop_revb,period_ns,0.943
rop_revb,power_mw,79.9913
rop_revb,setup_slack_ns,0.04194
rop_revb,synth_cells,19917
rop_revb,timed_endpoints,21436
rop_revb,wire_length_um,161805
