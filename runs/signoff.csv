name,figure,value
bf_quadrant,bench_sum_latency_cycles,9
bf_quadrant,bench_traffic_end_ns,196840
bf_quadrant,bench_traffic_start_ns,147400
bf_quadrant,bench_triple_interval_cycles,2
bf_quadrant,cell_area_um2,117171
bf_quadrant,core_area_um2,290851
bf_quadrant,die_area_um2,306000
bf_quadrant,excepted_endpoints,68
bf_quadrant,exceptions,16
bf_quadrant,hold_slack_ns,0.040657
bf_quadrant,max_delays_ns,51.111
bf_quadrant,period_ns,11.111
bf_quadrant,power_mw,11.7269
bf_quadrant,setup_slack_ns,1.22452
bf_quadrant,synth_cells,18470
bf_quadrant,timed_endpoints,6570
bf_quadrant,wire_length_um,442753
