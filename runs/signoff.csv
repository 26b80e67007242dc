name,figure,value
crg,bench_code_time_ns,2442.7
crg,bench_cycles,257064
crg,bench_full_load_end_ns,57339.9
crg,bench_full_load_start_ns,4035.9
crg,bench_idle_end_ns,76894.7
crg,bench_idle_start_ns,59116.9
crg,bench_symbol_latency_cycles,3
crg,cell_area_um2,14733
crg,core_area_um2,36345.7
crg,die_area_um2,38059.4
crg,excepted_endpoints,792
crg,exceptions,26
crg,hold_slack_ns,0.009078
crg,max_delays_ns,17.4489
crg,period_ns,0.888889
crg,power_mw,73.9909
crg,setup_slack_ns,0.03011
crg,synth_cells,70687
crg,timed_endpoints,95330
crg,wire_length_um,868553
crg_eco,bench_code_time_ns,2442.7
crg_eco,bench_cycles,257064
crg_eco,bench_full_load_end_ns,57339.9
crg_eco,bench_full_load_start_ns,4035.9
crg_eco,bench_idle_end_ns,76894.7
crg_eco,bench_idle_start_ns,59116.9
crg_eco,bench_symbol_latency_cycles,3
crg_eco,cell_area_um2,14733
crg_eco,core_area_um2,36345.7
crg_eco,die_area_um2,38059.4
crg_eco,excepted_endpoints,792
crg_eco,exceptions,26
crg_eco,hold_slack_ns,0.009075
crg_eco,max_delays_ns,17.4489
crg_eco,period_ns,0.888889
crg_eco,power_mw,73.991
crg_eco,setup_slack_ns,0.029581
crg_eco,synth_cells,70630
crg_eco,timed_endpoints,95330
crg_eco,wire_length_um,868595
crg_eco2,bench_code_time_ns,2442.4
crg_eco2,bench_cycles,257132
crg_eco2,bench_full_load_end_ns,57347.9
crg_eco2,bench_full_load_start_ns,4039.9
crg_eco2,bench_idle_end_ns,76902.7
crg_eco2,bench_idle_start_ns,59124.9
crg_eco2,bench_symbol_latency_cycles,3
crg_eco2,cell_area_um2,14733
crg_eco2,core_area_um2,36345.7
crg_eco2,die_area_um2,38059.4
crg_eco2,excepted_endpoints,792
crg_eco2,exceptions,26
crg_eco2,hold_slack_ns,0.009114
crg_eco2,max_delays_ns,17.4489
crg_eco2,period_ns,0.888889
crg_eco2,power_mw,73.9962
crg_eco2,setup_slack_ns,0.028558
crg_eco2,synth_cells,70547
crg_eco2,timed_endpoints,95330
crg_eco2,wire_length_um,870053
crg_rel15,bench_code_time_ns,2615.8
crg_rel15,bench_cycles,738263
crg_rel15,bench_full_load_end_ns,57347.9
crg_rel15,bench_full_load_start_ns,4039.9
crg_rel15,bench_idle_end_ns,76902.7
crg_rel15,bench_idle_start_ns,59124.9
crg_rel15,bench_symbol_latency_cycles,3
crg_rel15,cell_area_um2,14812.2
crg_rel15,core_area_um2,36345.7
crg_rel15,die_area_um2,38059.4
crg_rel15,excepted_endpoints,802
crg_rel15,exceptions,31
crg_rel15,hold_slack_ns,0.010816
crg_rel15,max_delays_ns,18.4489
crg_rel15,period_ns,0.888889
crg_rel15,power_mw,74.1339
crg_rel15,setup_slack_ns,0.025696
crg_rel15,synth_cells,71361
crg_rel15,timed_endpoints,95106
crg_rel15,wire_length_um,884006
crg_rel16,bench_code_time_ns,2615.8
crg_rel16,bench_cycles,738263
crg_rel16,bench_full_load_end_ns,57347.9
crg_rel16,bench_full_load_start_ns,4039.9
crg_rel16,bench_idle_end_ns,76902.7
crg_rel16,bench_idle_start_ns,59124.9
crg_rel16,bench_symbol_latency_cycles,3
crg_rel16,cell_area_um2,15171
crg_rel16,core_area_um2,36345.7
crg_rel16,die_area_um2,38059.4
crg_rel16,excepted_endpoints,802
crg_rel16,exceptions,31
crg_rel16,hold_slack_ns,0.008843
crg_rel16,max_delays_ns,18.4489
crg_rel16,period_ns,0.888889
crg_rel16,power_mw,75.2736
crg_rel16,setup_slack_ns,0.048418
crg_rel16,synth_cells,71779
crg_rel16,timed_endpoints,96322
crg_rel16,wire_length_um,928988
crg_rel17,bench_code_time_ns,2615.8
crg_rel17,bench_cycles,738263
crg_rel17,bench_full_load_end_ns,57347.9
crg_rel17,bench_full_load_start_ns,4039.9
crg_rel17,bench_idle_end_ns,76902.7
crg_rel17,bench_idle_start_ns,59124.9
crg_rel17,bench_symbol_latency_cycles,3
crg_rel17,cell_area_um2,15171
crg_rel17,core_area_um2,36345.7
crg_rel17,die_area_um2,38059.4
crg_rel17,excepted_endpoints,802
crg_rel17,exceptions,31
crg_rel17,hold_slack_ns,0.008843
crg_rel17,max_delays_ns,18.4489
crg_rel17,period_ns,0.888889
crg_rel17,power_mw,75.2103
crg_rel17,setup_slack_ns,0.048416
crg_rel17,synth_cells,71798
crg_rel17,timed_endpoints,96322
crg_rel17,wire_length_um,929013
