name,figure,value
ste,bench_lookup_latency,12
ste,bench_peak_aging_permille,968
ste,bench_peak_permille,1000
ste,bench_peak_sweep_permille,936
ste,bench_peak_touch_permille,984
ste,bench_sustained_permille,814
ste,cell_area_um2,7306.49
ste,core_area_um2,142851
ste,die_area_um2,146215
ste,excepted_endpoints,80
ste,exceptions,8
ste,hold_slack_ns,0.00153
ste,period_ns,0.889
ste,power_mw,274.441
ste,setup_slack_ns,0.005035
ste,synth_cells,42147
ste,timed_endpoints,40457
ste,wire_length_um,546965
ste_way,bench_aging_delete_left,0
ste_way,bench_lookup_latency,12
ste_way,bench_peak_aging_permille,968
ste_way,bench_peak_permille,1000
ste_way,bench_peak_sweep_permille,936
ste_way,bench_peak_touch_permille,984
ste_way,bench_scan_delete_fewest,24
ste_way,bench_sustained_permille,805
ste_way,bench_sweep_delete_cycles,16406
ste_way,bench_sweep_delete_fewest,13
ste_way,bench_sweep_walk_full,0
ste_way,bench_sweep_walk_ok,48
ste_way,cell_area_um2,2972.93
ste_way,core_area_um2,28791.4
ste_way,die_area_um2,28904.3
ste_way,excepted_endpoints,0
ste_way,exceptions,6
ste_way,hold_slack_ns,0.005322
ste_way,period_ns,0.889
ste_way,power_mw,60.7979
ste_way,setup_slack_ns,0.005692
ste_way,synth_cells,13171
ste_way,timed_endpoints,25863
ste_way,wire_length_um,348499
