name,figure,value
tr_reader,bench_lanes,5
tr_reader,bench_loop_latency,14
tr_reader,bench_reader_gsps,7.25005
tr_reader,bench_replay_latency,5
tr_reader,bench_replay_latency_collision,6
tr_reader,cell_area_um2,5250.97
tr_reader,core_area_um2,9818.41
tr_reader,die_area_um2,9818.41
tr_reader,excepted_endpoints,0
tr_reader,exceptions,2
tr_reader,hold_slack_ns,0.009374
tr_reader,lane_gsps,1.45001
tr_reader,period_ns,0.68965
tr_reader,power_mw,67.4783
tr_reader,setup_slack_ns,0.014527
tr_reader,synth_cells,31694
tr_reader,timed_endpoints,22834
tr_reader,wire_length_um,193960
