name,figure,value
opn_pair,bench_cycles,2529
opn_pair,bench_latency_cycles,13
opn_pair,bench_widen_group_cycles,8
opn_pair,cell_area_um2,2894.99
opn_pair,core_area_um2,5895.45
opn_pair,die_area_um2,6107.27
opn_pair,excepted_endpoints,0
opn_pair,exceptions,4
opn_pair,hold_slack_ns,0.005705
opn_pair,period_ns,0.893
opn_pair,power_mw,42.2495
opn_pair,setup_slack_ns,0.001785
opn_pair,synth_cells,16017
opn_pair,timed_endpoints,14746
opn_pair,wire_length_um,163066
opn_pair_1200,bench_cycles,2537
opn_pair_1200,bench_latency_cycles,13
opn_pair_1200,bench_widen_group_cycles,8
opn_pair_1200,cell_area_um2,2949.18
opn_pair_1200,core_area_um2,5895.45
opn_pair_1200,die_area_um2,6107.27
opn_pair_1200,excepted_endpoints,0
opn_pair_1200,exceptions,4
opn_pair_1200,hold_slack_ns,0.004763
opn_pair_1200,period_ns,0.833
opn_pair_1200,power_mw,45.4996
opn_pair_1200,setup_slack_ns,0.020585
opn_pair_1200,synth_cells,15966
opn_pair_1200,timed_endpoints,14810
opn_pair_1200,wire_length_um,165811
opn_pair_1200_lp,bench_cycles,2537
opn_pair_1200_lp,bench_latency_cycles,13
opn_pair_1200_lp,bench_widen_group_cycles,8
opn_pair_1200_lp,cell_area_um2,2998.99
opn_pair_1200_lp,core_area_um2,5895.45
opn_pair_1200_lp,die_area_um2,6107.27
opn_pair_1200_lp,excepted_endpoints,0
opn_pair_1200_lp,exceptions,4
opn_pair_1200_lp,hold_slack_ns,0.006843
opn_pair_1200_lp,period_ns,0.833
opn_pair_1200_lp,power_mw,31.9567
opn_pair_1200_lp,setup_slack_ns,0.004465
opn_pair_1200_lp,synth_cells,16177
opn_pair_1200_lp,timed_endpoints,14828
opn_pair_1200_lp,wire_length_um,172938
opn_pair_rf128,bench_cycles,2537
opn_pair_rf128,bench_latency_cycles,13
opn_pair_rf128,bench_widen_group_cycles,8
opn_pair_rf128,cell_area_um2,3066.6
opn_pair_rf128,core_area_um2,6261.24
opn_pair_rf128,die_area_um2,6479.59
opn_pair_rf128,excepted_endpoints,0
opn_pair_rf128,exceptions,4
opn_pair_rf128,hold_slack_ns,0.006651
opn_pair_rf128,period_ns,0.833
opn_pair_rf128,power_mw,32.6835
opn_pair_rf128,setup_slack_ns,0.010789
opn_pair_rf128,synth_cells,16453
opn_pair_rf128,timed_endpoints,14828
opn_pair_rf128,wire_length_um,178835
opn_pair_wide,bench_cycles,2537
opn_pair_wide,bench_latency_cycles,13
opn_pair_wide,bench_widen_group_cycles,8
opn_pair_wide,cell_area_um2,3016.12
opn_pair_wide,core_area_um2,5920.65
opn_pair_wide,die_area_um2,6136.2
opn_pair_wide,excepted_endpoints,0
opn_pair_wide,exceptions,4
opn_pair_wide,hold_slack_ns,0.005012
opn_pair_wide,period_ns,0.833
opn_pair_wide,power_mw,32.2273
opn_pair_wide,setup_slack_ns,0.010745
opn_pair_wide,synth_cells,16177
opn_pair_wide,timed_endpoints,14828
opn_pair_wide,wire_length_um,166427
opn_top,bench_cycles,2529
opn_top,bench_latency_cycles,13
opn_top,bench_widen_group_cycles,8
opn_top,cell_area_um2,2287.81
opn_top,core_area_um2,21080.3
opn_top,die_area_um2,34891.2
opn_top,excepted_endpoints,1136
opn_top,exceptions,28
opn_top,hold_slack_ns,0.007026
opn_top,max_delays_ns,10.893
opn_top,period_ns,0.893
opn_top,power_mw,176.995
opn_top,setup_slack_ns,0.087159
opn_top,synth_cells,9397
opn_top,timed_endpoints,19298
opn_top,wire_length_um,237882
opn_top_1200,bench_cycles,2537
opn_top_1200,bench_latency_cycles,13
opn_top_1200,bench_widen_group_cycles,8
opn_top_1200,cell_area_um2,2439.31
opn_top_1200,core_area_um2,21080.3
opn_top_1200,die_area_um2,34891.2
opn_top_1200,excepted_endpoints,1144
opn_top_1200,exceptions,28
opn_top_1200,hold_slack_ns,0.003861
opn_top_1200,max_delays_ns,10.833
opn_top_1200,period_ns,0.833
opn_top_1200,power_mw,191.648
opn_top_1200,setup_slack_ns,0.036007
opn_top_1200,synth_cells,9244
opn_top_1200,timed_endpoints,19358
opn_top_1200,wire_length_um,254208
opn_top_1200_eco,bench_cycles,2537
opn_top_1200_eco,bench_latency_cycles,13
opn_top_1200_eco,bench_widen_group_cycles,8
opn_top_1200_eco,cell_area_um2,2439.31
opn_top_1200_eco,core_area_um2,21080.3
opn_top_1200_eco,die_area_um2,34891.2
opn_top_1200_eco,excepted_endpoints,1280
opn_top_1200_eco,exceptions,32
opn_top_1200_eco,hold_slack_ns,0.003859
opn_top_1200_eco,max_delays_ns,10.833
opn_top_1200_eco,period_ns,0.833
opn_top_1200_eco,power_mw,191.649
opn_top_1200_eco,setup_slack_ns,0.038021
opn_top_1200_eco,synth_cells,9268
opn_top_1200_eco,timed_endpoints,19360
opn_top_1200_eco,wire_length_um,254477
opn_top_1200_lp,bench_cycles,2537
opn_top_1200_lp,bench_latency_cycles,13
opn_top_1200_lp,bench_widen_group_cycles,8
opn_top_1200_lp,cell_area_um2,2476.75
opn_top_1200_lp,core_area_um2,21080.3
opn_top_1200_lp,die_area_um2,34891.2
opn_top_1200_lp,excepted_endpoints,1280
opn_top_1200_lp,exceptions,32
opn_top_1200_lp,hold_slack_ns,0.005974
opn_top_1200_lp,max_delays_ns,10.833
opn_top_1200_lp,period_ns,0.833
opn_top_1200_lp,power_mw,137.792
opn_top_1200_lp,setup_slack_ns,0.033887
opn_top_1200_lp,synth_cells,9267
opn_top_1200_lp,timed_endpoints,19362
opn_top_1200_lp,wire_length_um,269835
opn_top_eco,bench_cycles,2529
opn_top_eco,bench_latency_cycles,13
opn_top_eco,bench_widen_group_cycles,8
opn_top_eco,cell_area_um2,2313.76
opn_top_eco,core_area_um2,21080.3
opn_top_eco,die_area_um2,34891.2
opn_top_eco,excepted_endpoints,1144
opn_top_eco,exceptions,28
opn_top_eco,hold_slack_ns,0.005581
opn_top_eco,max_delays_ns,10.893
opn_top_eco,period_ns,0.893
opn_top_eco,power_mw,177.443
opn_top_eco,setup_slack_ns,0.038449
opn_top_eco,synth_cells,9243
opn_top_eco,timed_endpoints,19310
opn_top_eco,wire_length_um,231428
opn_top_rf128,bench_cycles,2537
opn_top_rf128,bench_latency_cycles,13
opn_top_rf128,bench_widen_group_cycles,8
opn_top_rf128,cell_area_um2,2404.37
opn_top_rf128,core_area_um2,21986.2
opn_top_rf128,die_area_um2,36585.8
opn_top_rf128,excepted_endpoints,1280
opn_top_rf128,exceptions,32
opn_top_rf128,hold_slack_ns,0.00706
opn_top_rf128,max_delays_ns,10.833
opn_top_rf128,period_ns,0.833
opn_top_rf128,power_mw,140.277
opn_top_rf128,setup_slack_ns,0.052085
opn_top_rf128,synth_cells,9260
opn_top_rf128,timed_endpoints,19362
opn_top_rf128,wire_length_um,240605
opn_top_wide,bench_cycles,2537
opn_top_wide,bench_latency_cycles,13
opn_top_wide,bench_widen_group_cycles,8
opn_top_wide,cell_area_um2,2432.59
opn_top_wide,core_area_um2,20989.6
opn_top_wide,die_area_um2,34992
opn_top_wide,excepted_endpoints,1280
opn_top_wide,exceptions,32
opn_top_wide,hold_slack_ns,0.006608
opn_top_wide,max_delays_ns,10.833
opn_top_wide,period_ns,0.833
opn_top_wide,power_mw,138.798
opn_top_wide,setup_slack_ns,0.041483
opn_top_wide,synth_cells,9271
opn_top_wide,timed_endpoints,19362
opn_top_wide,wire_length_um,268034
