name,figure,value
rop,bench_cycles_per_quad,2
rop,bench_mask_latency,8
rop,bench_resolve_cycles,128
rop,cell_area_um2,3370.01
rop,core_area_um2,8251.93
rop,die_area_um2,9079.37
rop,excepted_endpoints,0
rop,exceptions,1
rop,hold_slack_ns,0.00849
rop,period_ns,0.943
rop,power_mw,80.7321
rop,setup_slack_ns,0.033743
rop,synth_cells,16957
rop,timed_endpoints,21436
rop,wire_length_um,168542
