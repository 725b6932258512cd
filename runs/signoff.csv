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
rop_compact,bench_cycles_per_quad,2
rop_compact,bench_mask_latency,8
rop_compact,bench_resolve_cycles,128
rop_compact,cell_area_um2,3249.04
rop_compact,core_area_um2,7172.78
rop_compact,die_area_um2,7945.63
rop_compact,excepted_endpoints,0
rop_compact,exceptions,1
rop_compact,hold_slack_ns,0.007915
rop_compact,period_ns,0.943
rop_compact,power_mw,57.8749
rop_compact,setup_slack_ns,0.039732
rop_compact,synth_cells,20519
rop_compact,timed_endpoints,21488
rop_compact,wire_length_um,157048
rop_compact_ready,bench_cycles_per_quad,2
rop_compact_ready,bench_mask_latency,8
rop_compact_ready,bench_resolve_cycles,128
rop_compact_ready,cell_area_um2,3245.13
rop_compact_ready,core_area_um2,7172.78
rop_compact_ready,die_area_um2,7945.63
rop_compact_ready,excepted_endpoints,0
rop_compact_ready,exceptions,1
rop_compact_ready,hold_slack_ns,0.009016
rop_compact_ready,period_ns,0.943
rop_compact_ready,power_mw,47.9667
rop_compact_ready,setup_slack_ns,0.039472
rop_compact_ready,synth_cells,20532
rop_compact_ready,timed_endpoints,21508
rop_compact_ready,wire_length_um,162256
rop_compact_rr,bench_cycles_per_quad,2
rop_compact_rr,bench_mask_latency,8
rop_compact_rr,bench_resolve_cycles,128
rop_compact_rr,cell_area_um2,3296.07
rop_compact_rr,core_area_um2,7172.78
rop_compact_rr,die_area_um2,7945.63
rop_compact_rr,excepted_endpoints,0
rop_compact_rr,exceptions,1
rop_compact_rr,hold_slack_ns,0.005839
rop_compact_rr,period_ns,0.943
rop_compact_rr,power_mw,48.4162
rop_compact_rr,setup_slack_ns,0.035378
rop_compact_rr,synth_cells,20544
rop_compact_rr,timed_endpoints,21508
rop_compact_rr,wire_length_um,159563
rop_eco,bench_cycles_per_quad,2
rop_eco,bench_mask_latency,8
rop_eco,bench_resolve_cycles,128
rop_eco,cell_area_um2,3217.5
rop_eco,core_area_um2,8251.93
rop_eco,die_area_um2,9079.37
rop_eco,excepted_endpoints,0
rop_eco,exceptions,1
rop_eco,hold_slack_ns,0.008011
rop_eco,period_ns,0.943
rop_eco,power_mw,80.418
rop_eco,setup_slack_ns,0.038364
rop_eco,synth_cells,16873
rop_eco,timed_endpoints,21452
rop_eco,wire_length_um,166099
rop_fast,bench_cycles_per_quad,2
rop_fast,bench_mask_latency,8
rop_fast,bench_resolve_cycles,128
rop_fast,cell_area_um2,3308
rop_fast,core_area_um2,8251.93
rop_fast,die_area_um2,9079.37
rop_fast,excepted_endpoints,0
rop_fast,exceptions,1
rop_fast,hold_slack_ns,0.007971
rop_fast,period_ns,0.833
rop_fast,power_mw,90.8948
rop_fast,setup_slack_ns,0.039021
rop_fast,synth_cells,17165
rop_fast,timed_endpoints,21456
rop_fast,wire_length_um,169710
rop_fast_lp,bench_cycles_per_quad,2
rop_fast_lp,bench_mask_latency,8
rop_fast_lp,bench_resolve_cycles,128
rop_fast_lp,cell_area_um2,3320.59
rop_fast_lp,core_area_um2,8251.93
rop_fast_lp,die_area_um2,9079.37
rop_fast_lp,excepted_endpoints,0
rop_fast_lp,exceptions,1
rop_fast_lp,hold_slack_ns,0.008707
rop_fast_lp,period_ns,0.833
rop_fast_lp,power_mw,65.9404
rop_fast_lp,setup_slack_ns,0.027635
rop_fast_lp,synth_cells,17101
rop_fast_lp,timed_endpoints,21488
rop_fast_lp,wire_length_um,171882
rop_fast_ready,bench_cycles_per_quad,2
rop_fast_ready,bench_mask_latency,8
rop_fast_ready,bench_resolve_cycles,128
rop_fast_ready,cell_area_um2,3325.45
rop_fast_ready,core_area_um2,8251.93
rop_fast_ready,die_area_um2,9079.37
rop_fast_ready,excepted_endpoints,0
rop_fast_ready,exceptions,1
rop_fast_ready,hold_slack_ns,0.008895
rop_fast_ready,period_ns,0.833
rop_fast_ready,power_mw,65.7966
rop_fast_ready,setup_slack_ns,0.033579
rop_fast_ready,synth_cells,17113
rop_fast_ready,timed_endpoints,21488
rop_fast_ready,wire_length_um,171383
rop_lp,bench_cycles_per_quad,2
rop_lp,bench_mask_latency,8
rop_lp,bench_resolve_cycles,128
rop_lp,cell_area_um2,3278.49
rop_lp,core_area_um2,8251.93
rop_lp,die_area_um2,9079.37
rop_lp,excepted_endpoints,0
rop_lp,exceptions,1
rop_lp,hold_slack_ns,0.007688
rop_lp,period_ns,0.943
rop_lp,power_mw,58.308
rop_lp,setup_slack_ns,0.03547
rop_lp,synth_cells,16788
rop_lp,timed_endpoints,21488
rop_lp,wire_length_um,166475
rop_metal,bench_cycles_per_quad,2
rop_metal,bench_mask_latency,8
rop_metal,bench_resolve_cycles,128
rop_metal,cell_area_um2,3302.01
rop_metal,core_area_um2,8251.93
rop_metal,die_area_um2,9079.37
rop_metal,excepted_endpoints,0
rop_metal,exceptions,1
rop_metal,hold_slack_ns,0.008032
rop_metal,period_ns,0.943
rop_metal,power_mw,80.4247
rop_metal,setup_slack_ns,0.038382
rop_metal,synth_cells,17037
rop_metal,timed_endpoints,21456
rop_metal,wire_length_um,166930
rop_ready,bench_cycles_per_quad,2
rop_ready,bench_mask_latency,8
rop_ready,bench_resolve_cycles,128
rop_ready,cell_area_um2,3292.56
rop_ready,core_area_um2,8251.93
rop_ready,die_area_um2,9079.37
rop_ready,excepted_endpoints,0
rop_ready,exceptions,1
rop_ready,hold_slack_ns,0.007789
rop_ready,period_ns,0.943
rop_ready,power_mw,48.3538
rop_ready,setup_slack_ns,0.049043
rop_ready,synth_cells,16864
rop_ready,timed_endpoints,21508
rop_ready,wire_length_um,171130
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
rop_revb_eco,bench_cycles_per_quad,2
rop_revb_eco,bench_mask_latency,8
rop_revb_eco,bench_resolve_cycles,128
rop_revb_eco,cell_area_um2,3184.74
rop_revb_eco,core_area_um2,7781.29
rop_revb_eco,die_area_um2,8591.24
rop_revb_eco,excepted_endpoints,0
rop_revb_eco,exceptions,1
rop_revb_eco,hold_slack_ns,0.005741
rop_revb_eco,period_ns,0.943
rop_revb_eco,power_mw,79.9955
rop_revb_eco,setup_slack_ns,0.041943
rop_revb_eco,synth_cells,19937
rop_revb_eco,timed_endpoints,21452
rop_revb_eco,wire_length_um,162086
rop_revb_fast,bench_cycles_per_quad,2
rop_revb_fast,bench_mask_latency,8
rop_revb_fast,bench_resolve_cycles,128
rop_revb_fast,cell_area_um2,3313.09
rop_revb_fast,core_area_um2,7781.29
rop_revb_fast,die_area_um2,8591.24
rop_revb_fast,excepted_endpoints,0
rop_revb_fast,exceptions,1
rop_revb_fast,hold_slack_ns,0.009484
rop_revb_fast,period_ns,0.833
rop_revb_fast,power_mw,90.9749
rop_revb_fast,setup_slack_ns,0.035093
rop_revb_fast,synth_cells,20727
rop_revb_fast,timed_endpoints,21456
rop_revb_fast,wire_length_um,166536
rop_revb_fast_lp,bench_cycles_per_quad,2
rop_revb_fast_lp,bench_mask_latency,8
rop_revb_fast_lp,bench_resolve_cycles,128
rop_revb_fast_lp,cell_area_um2,3303.49
rop_revb_fast_lp,core_area_um2,7781.29
rop_revb_fast_lp,die_area_um2,8591.24
rop_revb_fast_lp,excepted_endpoints,0
rop_revb_fast_lp,exceptions,1
rop_revb_fast_lp,hold_slack_ns,0.008108
rop_revb_fast_lp,period_ns,0.833
rop_revb_fast_lp,power_mw,65.9291
rop_revb_fast_lp,setup_slack_ns,0.034881
rop_revb_fast_lp,synth_cells,20933
rop_revb_fast_lp,timed_endpoints,21488
rop_revb_fast_lp,wire_length_um,166201
rop_revb_fast_ready,bench_cycles_per_quad,2
rop_revb_fast_ready,bench_mask_latency,8
rop_revb_fast_ready,bench_resolve_cycles,128
rop_revb_fast_ready,cell_area_um2,3328.93
rop_revb_fast_ready,core_area_um2,7781.29
rop_revb_fast_ready,die_area_um2,8591.24
rop_revb_fast_ready,excepted_endpoints,0
rop_revb_fast_ready,exceptions,1
rop_revb_fast_ready,hold_slack_ns,0.010847
rop_revb_fast_ready,period_ns,0.833
rop_revb_fast_ready,power_mw,65.7567
rop_revb_fast_ready,setup_slack_ns,0.032023
rop_revb_fast_ready,synth_cells,20966
rop_revb_fast_ready,timed_endpoints,21488
rop_revb_fast_ready,wire_length_um,166509
rop_revb_lp,bench_cycles_per_quad,2
rop_revb_lp,bench_mask_latency,8
rop_revb_lp,bench_resolve_cycles,128
rop_revb_lp,cell_area_um2,3252.4
rop_revb_lp,core_area_um2,7781.29
rop_revb_lp,die_area_um2,8591.24
rop_revb_lp,excepted_endpoints,0
rop_revb_lp,exceptions,1
rop_revb_lp,hold_slack_ns,0.007637
rop_revb_lp,period_ns,0.943
rop_revb_lp,power_mw,58.0568
rop_revb_lp,setup_slack_ns,0.029771
rop_revb_lp,synth_cells,20519
rop_revb_lp,timed_endpoints,21488
rop_revb_lp,wire_length_um,163964
rop_revb_metal,bench_cycles_per_quad,2
rop_revb_metal,bench_mask_latency,8
rop_revb_metal,bench_resolve_cycles,128
rop_revb_metal,cell_area_um2,3269.24
rop_revb_metal,core_area_um2,7781.29
rop_revb_metal,die_area_um2,8591.24
rop_revb_metal,excepted_endpoints,0
rop_revb_metal,exceptions,1
rop_revb_metal,hold_slack_ns,0.005741
rop_revb_metal,period_ns,0.943
rop_revb_metal,power_mw,80.0028
rop_revb_metal,setup_slack_ns,0.041876
rop_revb_metal,synth_cells,20735
rop_revb_metal,timed_endpoints,21456
rop_revb_metal,wire_length_um,162941
rop_revb_ready,bench_cycles_per_quad,2
rop_revb_ready,bench_mask_latency,8
rop_revb_ready,bench_resolve_cycles,128
rop_revb_ready,cell_area_um2,3282.48
rop_revb_ready,core_area_um2,7781.29
rop_revb_ready,die_area_um2,8591.24
rop_revb_ready,excepted_endpoints,0
rop_revb_ready,exceptions,1
rop_revb_ready,hold_slack_ns,0.006468
rop_revb_ready,period_ns,0.943
rop_revb_ready,power_mw,48.312
rop_revb_ready,setup_slack_ns,0.041644
rop_revb_ready,synth_cells,20532
rop_revb_ready,timed_endpoints,21508
rop_revb_ready,wire_length_um,165989
rop_revb_rr,bench_cycles_per_quad,2
rop_revb_rr,bench_mask_latency,8
rop_revb_rr,bench_resolve_cycles,128
rop_revb_rr,cell_area_um2,3290.06
rop_revb_rr,core_area_um2,7781.29
rop_revb_rr,die_area_um2,8591.24
rop_revb_rr,excepted_endpoints,0
rop_revb_rr,exceptions,1
rop_revb_rr,hold_slack_ns,0.007228
rop_revb_rr,period_ns,0.943
rop_revb_rr,power_mw,48.2252
rop_revb_rr,setup_slack_ns,0.034789
rop_revb_rr,synth_cells,20544
rop_revb_rr,timed_endpoints,21508
rop_revb_rr,wire_length_um,164148
rop_revb_spare,bench_cycles_per_quad,2
rop_revb_spare,bench_mask_latency,8
rop_revb_spare,bench_resolve_cycles,128
rop_revb_spare,cell_area_um2,3269.24
rop_revb_spare,core_area_um2,7781.29
rop_revb_spare,die_area_um2,8591.24
rop_revb_spare,excepted_endpoints,0
rop_revb_spare,exceptions,1
rop_revb_spare,hold_slack_ns,0.005741
rop_revb_spare,period_ns,0.943
rop_revb_spare,power_mw,79.9978
rop_revb_spare,setup_slack_ns,0.041886
rop_revb_spare,synth_cells,20735
rop_revb_spare,timed_endpoints,21452
rop_revb_spare,wire_length_um,162665
rop_rr,bench_cycles_per_quad,2
rop_rr,bench_mask_latency,8
rop_rr,bench_resolve_cycles,128
rop_rr,cell_area_um2,3275.76
rop_rr,core_area_um2,8251.93
rop_rr,die_area_um2,9079.37
rop_rr,excepted_endpoints,0
rop_rr,exceptions,1
rop_rr,hold_slack_ns,0.007062
rop_rr,period_ns,0.943
rop_rr,power_mw,48.0581
rop_rr,setup_slack_ns,0.04212
rop_rr,synth_cells,16896
rop_rr,timed_endpoints,21508
rop_rr,wire_length_um,169688
rop_spare,bench_cycles_per_quad,2
rop_spare,bench_mask_latency,8
rop_spare,bench_resolve_cycles,128
rop_spare,cell_area_um2,3302.01
rop_spare,core_area_um2,8251.93
rop_spare,die_area_um2,9079.37
rop_spare,excepted_endpoints,0
rop_spare,exceptions,1
rop_spare,hold_slack_ns,0.008013
rop_spare,period_ns,0.943
rop_spare,power_mw,80.4201
rop_spare,setup_slack_ns,0.038373
rop_spare,synth_cells,16873
rop_spare,timed_endpoints,21452
rop_spare,wire_length_um,166651
