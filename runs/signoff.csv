name,figure,value
ste_way,bench_lookup_latency,12
ste_way,bench_sustained_permille,790
ste_way,cell_area_um2,2924.98
ste_way,core_area_um2,28791.4
ste_way,die_area_um2,28904.3
ste_way,excepted_endpoints,0
ste_way,exceptions,6
ste_way,hold_slack_ns,0.005895
ste_way,period_ns,0.889
ste_way,power_mw,60.3909
ste_way,setup_slack_ns,0.006047
ste_way,synth_cells,13171
ste_way,timed_endpoints,25848
ste_way,wire_length_um,337081
