name,figure,value
lane_pair,bench_group_latency_max_cycles,24
lane_pair,bench_run_symbols_per_ns,4.2677
lane_pair,bench_symbols_per_ns,7.2229
lane_pair,cell_area_um2,2812.93
lane_pair,core_area_um2,16124.3
lane_pair,die_area_um2,16688.9
lane_pair,excepted_endpoints,0
lane_pair,exceptions,9
lane_pair,hold_slack_ns,0.007099
lane_pair,period_ns,1.111
lane_pair,power_mw,37.5113
lane_pair,setup_slack_ns,0.045813
lane_pair,synth_cells,16822
lane_pair,timed_endpoints,19888
lane_pair,wire_length_um,216525
obu_top,bench_group_latency_max_cycles,24
obu_top,bench_run_symbols_per_ns,4.2677
obu_top,bench_symbols_per_ns,7.2229
obu_top,cell_area_um2,4563.1
obu_top,core_area_um2,189322
obu_top,die_area_um2,193608
obu_top,excepted_endpoints,1800
obu_top,exceptions,21
obu_top,hold_slack_ns,0.014686
obu_top,max_delays_ns,16.222
obu_top,period_ns,1.111
obu_top,power_mw,310.71
obu_top,setup_slack_ns,0.035027
obu_top,synth_cells,20342
obu_top,timed_endpoints,38829
obu_top,wire_length_um,389932
