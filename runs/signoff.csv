name,figure,value
banjul_det,bench_cycles,4513
banjul_det,bench_latency_cycles,275
banjul_det,bench_throughput_gbps,9.6
banjul_det,cell_area_um2,6169.1
banjul_det,core_area_um2,248583
banjul_det,die_area_um2,253058
banjul_det,excepted_endpoints,152
banjul_det,exceptions,8
banjul_det,hold_slack_ns,0.004897
banjul_det,max_delays_ns,10.833
banjul_det,period_ns,0.833
banjul_det,power_mw,414.784
banjul_det,setup_slack_ns,0.017713
banjul_det,synth_cells,25147
banjul_det,timed_endpoints,52152
banjul_det,wire_length_um,1.07517e+06
banjul_tile,bench_cycles,3874
banjul_tile,cell_area_um2,6089.31
banjul_tile,core_area_um2,8813.26
banjul_tile,die_area_um2,9223.48
banjul_tile,excepted_endpoints,0
banjul_tile,exceptions,2
banjul_tile,hold_slack_ns,0.007839
banjul_tile,period_ns,0.833
banjul_tile,power_mw,25.3137
banjul_tile,setup_slack_ns,0.023268
banjul_tile,synth_cells,39335
banjul_tile,timed_endpoints,18112
banjul_tile,wire_length_um,208628
