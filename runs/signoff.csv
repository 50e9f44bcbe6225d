name,figure,value
bf_quadrant,bench_sum_latency_cycles,9
bf_quadrant,bench_traffic_end_ns,198840
bf_quadrant,bench_traffic_start_ns,149400
bf_quadrant,bench_triple_interval_cycles,2
bf_quadrant,cell_area_um2,115855
bf_quadrant,core_area_um2,235974
bf_quadrant,die_area_um2,249696
bf_quadrant,excepted_endpoints,144
bf_quadrant,exceptions,14
bf_quadrant,hold_slack_ns,0.032512
bf_quadrant,max_delays_ns,51.111
bf_quadrant,period_ns,11.111
bf_quadrant,power_mw,11.0823
bf_quadrant,setup_slack_ns,1.17606
bf_quadrant,synth_cells,18468
bf_quadrant,timed_endpoints,6606
bf_quadrant,wire_length_um,441163
cyclades_bf,bench_sum_latency_cycles,9
cyclades_bf,bench_traffic_end_ns,198840
cyclades_bf,bench_traffic_start_ns,149400
cyclades_bf,bench_triple_interval_cycles,2
cyclades_bf,cell_area_um2,505565
cyclades_bf,core_area_um2,4.54582e+06
cyclades_bf,die_area_um2,4.5796e+06
cyclades_bf,excepted_endpoints,338
cyclades_bf,exceptions,18
cyclades_bf,hold_slack_ns,0.064561
cyclades_bf,max_delays_ns,11.111
cyclades_bf,period_ns,100
cyclades_bf,power_mw,151.713
cyclades_bf,setup_slack_ns,0.139591
cyclades_bf,synth_cells,54518
cyclades_bf,timed_endpoints,26949
cyclades_bf,wire_length_um,2.92497e+06
