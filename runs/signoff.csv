name,figure,value
bsync,bench_dropped_samples,0
bsync,bench_handover_cycles,13
bsync,bench_search_cycles,4170
bsync,cell_area_um2,12275.7
bsync,core_area_um2,35221
bsync,die_area_um2,36894.3
bsync,excepted_endpoints,3622
bsync,exceptions,18
bsync,hold_slack_ns,0.016801
bsync,max_delays_ns,5.941
bsync,period_ns,0.941
bsync,power_mw,46.1772
bsync,setup_slack_ns,0.024059
bsync,synth_cells,68583
bsync,timed_endpoints,60782
bsync,wire_length_um,506555
