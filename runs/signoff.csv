name,figure,value
banjul_tile,bench_cycles,3874
banjul_tile,cell_area_um2,6141.08
banjul_tile,core_area_um2,8813.26
banjul_tile,die_area_um2,9223.48
banjul_tile,excepted_endpoints,0
banjul_tile,exceptions,2
banjul_tile,hold_slack_ns,0.007035
banjul_tile,period_ns,0.833
banjul_tile,power_mw,25.1416
banjul_tile,setup_slack_ns,0.020573
banjul_tile,synth_cells,38865
banjul_tile,timed_endpoints,18108
banjul_tile,wire_length_um,195240
