name,figure,value
dcu,bench_latency_cycles,28
dcu,bench_pixel_cycles,20
dcu,bench_power_from_ns,7562
dcu,bench_power_to_ns,9742
dcu,cell_area_um2,9108.05
dcu,core_area_um2,37669.1
dcu,die_area_um2,39378.6
dcu,excepted_endpoints,24991
dcu,exceptions,15
dcu,hold_slack_ns,6.5e-05
dcu,max_delays_ns,1
dcu,period_ns,1
dcu,power_mw,69.3082
dcu,setup_slack_ns,0.016543
dcu,synth_cells,65391
dcu,timed_endpoints,39271
dcu,wire_length_um,375144
dcu-eco,bench_latency_cycles,28
dcu-eco,bench_pixel_cycles,20
dcu-eco,bench_power_from_ns,7562
dcu-eco,bench_power_to_ns,9742
dcu-eco,cell_area_um2,9145.33
dcu-eco,core_area_um2,37669.1
dcu-eco,die_area_um2,39378.6
dcu-eco,excepted_endpoints,2968
dcu-eco,exceptions,14
dcu-eco,hold_slack_ns,0.012683
dcu-eco,max_delays_ns,1
dcu-eco,period_ns,1
dcu-eco,power_mw,69.2459
dcu-eco,setup_slack_ns,0.020113
dcu-eco,synth_cells,65377
dcu-eco,timed_endpoints,31920
dcu-eco,wire_length_um,378259
