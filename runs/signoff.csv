name,figure,value
cdr_lane,bench_capture_depth_cycles,512
cdr_lane,bench_lane_symbols_per_cycle,8
cdr_lane,bench_loop_latency_cycles,11
cdr_lane,bench_model_cases,5
cdr_lane,bench_pattern_length_symbols,16384
cdr_lane,bench_register_read_cycles,5
cdr_lane,bench_trigger_latency_cycles,12
cdr_lane,bench_trigger_latency_user_cycles,12
cdr_lane,bench_user_pattern_lock_cycles,406
cdr_lane,bench_window_read_cycles,6
cdr_lane,cell_area_um2,4216.32
cdr_lane,core_area_um2,15702.8
cdr_lane,die_area_um2,15989.9
cdr_lane,excepted_endpoints,0
cdr_lane,exceptions,4
cdr_lane,hold_slack_ns,0.009861
cdr_lane,period_ns,1.25
cdr_lane,power_mw,35.0715
cdr_lane,setup_slack_ns,0.024123
cdr_lane,synth_cells,32350
cdr_lane,timed_endpoints,10148
cdr_lane,wire_length_um,191269
