name,figure,value
lane_pair,bench_group_latency_max_cycles,24
lane_pair,bench_run_symbols_per_ns,4.2677
lane_pair,bench_symbols_per_ns,7.2229
lane_pair,cell_area_um2,2733.69
lane_pair,core_area_um2,16124.3
lane_pair,die_area_um2,16688.9
lane_pair,excepted_endpoints,0
lane_pair,exceptions,9
lane_pair,hold_slack_ns,0.005871
lane_pair,period_ns,1.111
lane_pair,power_mw,21.1215
lane_pair,setup_slack_ns,0.043091
lane_pair,synth_cells,15443
lane_pair,timed_endpoints,19776
lane_pair,wire_length_um,210864
obu_top,bench_group_latency_max_cycles,24
obu_top,bench_run_symbols_per_ns,4.2677
obu_top,bench_symbols_per_ns,7.2229
obu_top,cell_area_um2,4798.03
obu_top,core_area_um2,189322
obu_top,die_area_um2,193608
obu_top,excepted_endpoints,1752
obu_top,exceptions,21
obu_top,hold_slack_ns,0.023132
obu_top,max_delays_ns,16.222
obu_top,period_ns,1.111
obu_top,power_mw,176.565
obu_top,setup_slack_ns,0.03289
obu_top,synth_cells,17116
obu_top,timed_endpoints,41530
obu_top,wire_length_um,385334
