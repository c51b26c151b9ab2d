name,figure,value
bsync,bench_dropped_samples,0
bsync,bench_handover_cycles,13
bsync,bench_search_cycles,4170
bsync,cell_area_um2,12410.1
bsync,core_area_um2,35221
bsync,die_area_um2,36894.3
bsync,excepted_endpoints,3620
bsync,exceptions,18
bsync,hold_slack_ns,0.014538
bsync,max_delays_ns,5.941
bsync,period_ns,0.941
bsync,power_mw,46.5871
bsync,setup_slack_ns,0.028361
bsync,synth_cells,68927
bsync,timed_endpoints,60781
bsync,wire_length_um,508388
bsync_1125,bench_dropped_samples,0
bsync_1125,bench_handover_cycles,13
bsync_1125,bench_search_cycles,4170
bsync_1125,cell_area_um2,12582
bsync_1125,core_area_um2,35221
bsync_1125,die_area_um2,36894.3
bsync_1125,excepted_endpoints,3622
bsync_1125,exceptions,18
bsync_1125,hold_slack_ns,0.015046
bsync_1125,max_delays_ns,5.888
bsync_1125,period_ns,0.888
bsync_1125,power_mw,37.2455
bsync_1125,setup_slack_ns,0.011665
bsync_1125,synth_cells,69499
bsync_1125,timed_endpoints,60814
bsync_1125,wire_length_um,509937
bsync_eco,bench_dropped_samples,0
bsync_eco,bench_handover_cycles,13
bsync_eco,bench_search_cycles,4170
bsync_eco,cell_area_um2,12410.1
bsync_eco,core_area_um2,35221
bsync_eco,die_area_um2,36894.3
bsync_eco,excepted_endpoints,3620
bsync_eco,exceptions,18
bsync_eco,hold_slack_ns,0.014538
bsync_eco,max_delays_ns,5.941
bsync_eco,period_ns,0.941
bsync_eco,power_mw,46.5872
bsync_eco,setup_slack_ns,0.028363
bsync_eco,synth_cells,68748
bsync_eco,timed_endpoints,60781
bsync_eco,wire_length_um,508581
bsync_l48,bench_dropped_samples,0
bsync_l48,bench_handover_cycles,13
bsync_l48,bench_search_cycles,4202
bsync_l48,cell_area_um2,13517.6
bsync_l48,core_area_um2,37277.4
bsync_l48,die_area_um2,38998.6
bsync_l48,excepted_endpoints,3620
bsync_l48,exceptions,18
bsync_l48,hold_slack_ns,0.020706
bsync_l48,max_delays_ns,5.888
bsync_l48,period_ns,0.888
bsync_l48,power_mw,37.6059
bsync_l48,setup_slack_ns,0.019265
bsync_l48,synth_cells,74079
bsync_l48,timed_endpoints,66076
bsync_l48,wire_length_um,527285
