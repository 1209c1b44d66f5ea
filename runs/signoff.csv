name,figure,value
banjul_det,bench_cycles,4513
banjul_det,bench_latency_cycles,275
banjul_det,bench_throughput_gbps,9.6
banjul_det,cell_area_um2,6143.09
banjul_det,core_area_um2,248583
banjul_det,die_area_um2,253058
banjul_det,excepted_endpoints,152
banjul_det,exceptions,8
banjul_det,hold_slack_ns,0.006372
banjul_det,max_delays_ns,10.833
banjul_det,period_ns,0.833
banjul_det,power_mw,422.269
banjul_det,setup_slack_ns,0.084177
banjul_det,synth_cells,25135
banjul_det,timed_endpoints,52164
banjul_det,wire_length_um,1.07074e+06
banjul_det_1300,bench_cycles,4513
banjul_det_1300,bench_latency_cycles,275
banjul_det_1300,bench_throughput_gbps,9.6
banjul_det_1300,cell_area_um2,6143.09
banjul_det_1300,core_area_um2,248583
banjul_det_1300,die_area_um2,253058
banjul_det_1300,excepted_endpoints,152
banjul_det_1300,exceptions,8
banjul_det_1300,grade_throughput_gbps,10.4031
banjul_det_1300,hold_slack_ns,0.006372
banjul_det_1300,max_delays_ns,10.769
banjul_det_1300,period_ns,0.769
banjul_det_1300,power_mw,457.073
banjul_det_1300,setup_slack_ns,0.020177
banjul_det_1300,synth_cells,25135
banjul_det_1300,timed_endpoints,52164
banjul_det_1300,wire_length_um,1.07074e+06
banjul_tile,bench_cycles,3875
banjul_tile,cell_area_um2,6096.95
banjul_tile,core_area_um2,8813.26
banjul_tile,die_area_um2,9223.48
banjul_tile,excepted_endpoints,0
banjul_tile,exceptions,2
banjul_tile,hold_slack_ns,0.007532
banjul_tile,period_ns,0.833
banjul_tile,power_mw,26.1138
banjul_tile,setup_slack_ns,0.09469
banjul_tile,synth_cells,38689
banjul_tile,timed_endpoints,18200
banjul_tile,wire_length_um,211319
banjul_tile_1300,bench_cycles,3875
banjul_tile_1300,cell_area_um2,6096.95
banjul_tile_1300,core_area_um2,8813.26
banjul_tile_1300,die_area_um2,9223.48
banjul_tile_1300,excepted_endpoints,0
banjul_tile_1300,exceptions,2
banjul_tile_1300,hold_slack_ns,0.007532
banjul_tile_1300,period_ns,0.769
banjul_tile_1300,power_mw,28.2734
banjul_tile_1300,setup_slack_ns,0.03069
banjul_tile_1300,synth_cells,38689
banjul_tile_1300,timed_endpoints,18200
banjul_tile_1300,wire_length_um,211319
