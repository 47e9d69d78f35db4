name,figure,value
cdr_lane,bench_capture_depth_cycles,512
cdr_lane,bench_lane_symbols_per_cycle,8
cdr_lane,bench_loop_latency_cycles,11
cdr_lane,bench_model_cases,9
cdr_lane,bench_pattern_length_symbols,16384
cdr_lane,bench_register_read_cycles,5
cdr_lane,bench_trigger_latency_cycles,12
cdr_lane,bench_trigger_latency_user_cycles,12
cdr_lane,bench_user_pattern_lock_cycles,406
cdr_lane,bench_window_read_cycles,6
cdr_lane,cell_area_um2,4351.49
cdr_lane,core_area_um2,14316.2
cdr_lane,die_area_um2,14593.1
cdr_lane,excepted_endpoints,0
cdr_lane,exceptions,4
cdr_lane,hold_slack_ns,0.003774
cdr_lane,period_ns,1.25
cdr_lane,power_mw,35.1048
cdr_lane,setup_slack_ns,0.021639
cdr_lane,synth_cells,33456
cdr_lane,timed_endpoints,10688
cdr_lane,wire_length_um,184361
turaco_cdr,bench_capture_depth_cycles,512
turaco_cdr,bench_lane_symbols_per_cycle,8
turaco_cdr,bench_loop_latency_cycles,11
turaco_cdr,bench_model_cases,9
turaco_cdr,bench_pattern_length_symbols,16384
turaco_cdr,bench_register_read_cycles,5
turaco_cdr,bench_trigger_latency_cycles,12
turaco_cdr,bench_trigger_latency_user_cycles,12
turaco_cdr,bench_user_pattern_lock_cycles,406
turaco_cdr,bench_window_read_cycles,6
turaco_cdr,cell_area_um2,4713.86
turaco_cdr,core_area_um2,154125
turaco_cdr,die_area_um2,156557
turaco_cdr,excepted_endpoints,368
turaco_cdr,exceptions,10
turaco_cdr,hold_slack_ns,0.008008
turaco_cdr,max_delays_ns,1.25
turaco_cdr,period_ns,1.25
turaco_cdr,power_mw,288.295
turaco_cdr,setup_slack_ns,0.032225
turaco_cdr,synth_cells,24602
turaco_cdr,timed_endpoints,26208
turaco_cdr,wire_length_um,327345
