name,figure,value
guard_slice,bench_line_check_cycles,72
guard_slice,bench_read_request_latency_cycles,5
guard_slice,bench_read_response_latency_cycles,1
guard_slice,bench_request_interval_cycles,1
guard_slice,cell_area_um2,17016.7
guard_slice,core_area_um2,39394
guard_slice,die_area_um2,40308.2
guard_slice,excepted_endpoints,7836
guard_slice,exceptions,6
guard_slice,hold_slack_ns,-0.035253
guard_slice,max_delays_ns,10.889
guard_slice,period_ns,0.889
guard_slice,power_mw,49.3027
guard_slice,setup_slack_ns,-0.103546
guard_slice,synth_cells,96221
guard_slice,timed_endpoints,105296
guard_slice,wire_length_um,938446
guard_top,bench_line_check_cycles,72
guard_top,bench_read_request_latency_cycles,5
guard_top,bench_read_response_latency_cycles,1
guard_top,bench_request_interval_cycles,1
guard_top,cell_area_um2,3368.9
guard_top,core_area_um2,422827
guard_top,die_area_um2,424491
guard_top,excepted_endpoints,2230
guard_top,exceptions,12
guard_top,hold_slack_ns,-0.037774
guard_top,max_delays_ns,33.028
guard_top,period_ns,0.889
guard_top,power_mw,398.572
guard_top,setup_slack_ns,-0.289599
guard_top,synth_cells,7773
guard_top,timed_endpoints,37849
guard_top,wire_length_um,701665
