name,figure,value
dcu,bench_latency_cycles,28
dcu,bench_pixel_cycles,20
dcu,bench_power_from_ns,7562
dcu,bench_power_to_ns,9742
dcu,cell_area_um2,9054.62
dcu,core_area_um2,37669.1
dcu,die_area_um2,39378.6
dcu,excepted_endpoints,2968
dcu,exceptions,14
dcu,hold_slack_ns,0.00892
dcu,max_delays_ns,1
dcu,period_ns,1
dcu,power_mw,69.2421
dcu,setup_slack_ns,0.019376
dcu,synth_cells,65377
dcu,timed_endpoints,31920
dcu,wire_length_um,375039
