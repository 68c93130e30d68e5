name,figure,value
lichen,bench_record_interval_cycles,2.71
lichen,bench_skew_slips_least,1
lichen,bench_skew_words,49.79
lichen,bench_walk_beat_gap_max_cycles,14
lichen,bench_walk_record_interval_cycles,3.7
lichen,cell_area_um2,8058.05
lichen,core_area_um2,25924.9
lichen,die_area_um2,27354.4
lichen,excepted_endpoints,10292
lichen,exceptions,21
lichen,hold_slack_ns,0.00391
lichen,max_delays_ns,0.6
lichen,period_ns,0.941
lichen,power_mw,73.2006
lichen,setup_slack_ns,0.045093
lichen,synth_cells,48008
lichen,timed_endpoints,38616
lichen,wire_length_um,558258
lichen-1125,bench_record_interval_cycles,2.71
lichen-1125,bench_skew_slips_least,1
lichen-1125,bench_skew_words,49.79
lichen-1125,bench_walk_beat_gap_max_cycles,14
lichen-1125,bench_walk_record_interval_cycles,3.7
lichen-1125,cell_area_um2,8058.05
lichen-1125,core_area_um2,25924.9
lichen-1125,die_area_um2,27354.4
lichen-1125,excepted_endpoints,10292
lichen-1125,exceptions,21
lichen-1125,hold_slack_ns,0.00391
lichen-1125,max_delays_ns,0.6
lichen-1125,period_ns,0.888
lichen-1125,power_mw,74.3069
lichen-1125,setup_slack_ns,0.01562
lichen-1125,synth_cells,48008
lichen-1125,timed_endpoints,38616
lichen-1125,wire_length_um,558258
lichen-eco,bench_record_interval_cycles,2.71
lichen-eco,bench_skew_slips_least,1
lichen-eco,bench_skew_words,49.79
lichen-eco,bench_walk_beat_gap_max_cycles,14
lichen-eco,bench_walk_record_interval_cycles,3.7
lichen-eco,cell_area_um2,8168.82
lichen-eco,core_area_um2,25924.9
lichen-eco,die_area_um2,27354.4
lichen-eco,excepted_endpoints,10132
lichen-eco,exceptions,21
lichen-eco,hold_slack_ns,0.000563
lichen-eco,max_delays_ns,0.6
lichen-eco,period_ns,0.941
lichen-eco,power_mw,104.866
lichen-eco,setup_slack_ns,0.000689
lichen-eco,synth_cells,46799
lichen-eco,timed_endpoints,37834
lichen-eco,wire_length_um,546441
