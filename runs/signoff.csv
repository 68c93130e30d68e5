name,figure,value
lichen,bench_record_interval_cycles,2.71
lichen,cell_area_um2,8463.11
lichen,core_area_um2,25924.9
lichen,die_area_um2,27354.4
lichen,excepted_endpoints,10100
lichen,exceptions,20
lichen,hold_slack_ns,-0.038254
lichen,max_delays_ns,0.6
lichen,period_ns,0.941
lichen,power_mw,103.997
lichen,setup_slack_ns,-0.103951
lichen,synth_cells,47417
lichen,timed_endpoints,37520
lichen,wire_length_um,589277
