name,figure,value
lichen,bench_record_interval_cycles,2.71
lichen,bench_skew_slips_least,1
lichen,bench_skew_words,49.79
lichen,bench_walk_beat_gap_max_cycles,14
lichen,bench_walk_record_interval_cycles,3.7
lichen,cell_area_um2,8168.82
lichen,core_area_um2,25924.9
lichen,die_area_um2,27354.4
lichen,excepted_endpoints,10132
lichen,exceptions,21
lichen,hold_slack_ns,0.000563
lichen,max_delays_ns,0.6
lichen,period_ns,0.941
lichen,power_mw,104.866
lichen,setup_slack_ns,0.000689
lichen,synth_cells,46799
lichen,timed_endpoints,37834
lichen,wire_length_um,546441
