name,figure,value
lane_pair,bench_all_open_end_ns,1346.5
lane_pair,bench_all_open_start_ns,517.5
lane_pair,bench_group_latency_max_cycles,24
lane_pair,bench_run_symbols_per_ns,4.7414
lane_pair,bench_symbols_per_ns,8.0247
lane_pair,cell_area_um2,2883.95
lane_pair,core_area_um2,16124.3
lane_pair,die_area_um2,16688.9
lane_pair,excepted_endpoints,0
lane_pair,exceptions,9
lane_pair,hold_slack_ns,0.00737
lane_pair,period_ns,1
lane_pair,power_mw,22.3877
lane_pair,setup_slack_ns,0.010321
lane_pair,synth_cells,16320
lane_pair,timed_endpoints,20560
lane_pair,wire_length_um,214559
obu_top,bench_all_open_end_ns,1346.5
obu_top,bench_all_open_start_ns,517.5
obu_top,bench_group_latency_max_cycles,24
obu_top,bench_run_symbols_per_ns,4.7414
obu_top,bench_symbols_per_ns,8.0247
obu_top,cell_area_um2,4912.32
obu_top,core_area_um2,189322
obu_top,die_area_um2,193608
obu_top,excepted_endpoints,1856
obu_top,exceptions,23
obu_top,hold_slack_ns,0.017491
obu_top,max_delays_ns,16
obu_top,period_ns,1
obu_top,power_mw,186.966
obu_top,setup_slack_ns,0.005993
obu_top,synth_cells,16981
obu_top,timed_endpoints,40877
obu_top,wire_length_um,421925
obu_top-base,bench_group_latency_max_cycles,24
obu_top-base,bench_run_symbols_per_ns,4.2677
obu_top-base,bench_symbols_per_ns,7.2229
obu_top-base,cell_area_um2,4898.34
obu_top-base,core_area_um2,189322
obu_top-base,die_area_um2,193608
obu_top-base,excepted_endpoints,1752
obu_top-base,exceptions,21
obu_top-base,hold_slack_ns,0.009772
obu_top-base,max_delays_ns,16.222
obu_top-base,period_ns,1.111
obu_top-base,power_mw,175.311
obu_top-base,setup_slack_ns,0.036009
obu_top-base,synth_cells,17116
obu_top-base,timed_endpoints,41412
obu_top-base,wire_length_um,394895
