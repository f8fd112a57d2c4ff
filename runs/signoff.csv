name,figure,value
guard_slice,bench_line_check_cycles,72
guard_slice,bench_read_request_latency_cycles,5
guard_slice,bench_read_response_latency_cycles,1
guard_slice,bench_request_interval_cycles,1
guard_slice,cell_area_um2,16769.8
guard_slice,core_area_um2,39394
guard_slice,die_area_um2,40308.2
guard_slice,excepted_endpoints,7686
guard_slice,exceptions,6
guard_slice,hold_slack_ns,-0.032498
guard_slice,max_delays_ns,10.889
guard_slice,period_ns,0.889
guard_slice,power_mw,48.0082
guard_slice,setup_slack_ns,-0.155657
guard_slice,synth_cells,97297
guard_slice,timed_endpoints,103799
guard_slice,wire_length_um,930025
