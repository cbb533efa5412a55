name,figure,value
tr_reader,bench_lanes,5
tr_reader,bench_loop_latency,14
tr_reader,bench_reader_gsps,7.25005
tr_reader,bench_replay_latency,5
tr_reader,bench_replay_latency_collision,6
tr_reader,cell_area_um2,5792.56
tr_reader,core_area_um2,10401.4
tr_reader,die_area_um2,10401.4
tr_reader,excepted_endpoints,0
tr_reader,exceptions,2
tr_reader,hold_slack_ns,0.009259
tr_reader,lane_gsps,1.45001
tr_reader,period_ns,0.68965
tr_reader,power_mw,37.3613
tr_reader,setup_slack_ns,0.00458
tr_reader,synth_cells,35616
tr_reader,timed_endpoints,24940
tr_reader,wire_length_um,204526
tr_top,bench_lanes,5
tr_top,bench_loop_latency,14
tr_top,bench_reader_gsps,7.25005
tr_top,bench_replay_latency,5
tr_top,cell_area_um2,1334.3
tr_top,core_area_um2,52907.9
tr_top,die_area_um2,52907.9
tr_top,excepted_endpoints,12
tr_top,exceptions,6
tr_top,hold_slack_ns,0.004052
tr_top,lane_gsps,1.45001
tr_top,max_delays_ns,8.06895
tr_top,period_ns,0.68965
tr_top,power_mw,162.768
tr_top,setup_slack_ns,0.054585
tr_top,synth_cells,4267
tr_top,timed_endpoints,8740
tr_top,wire_length_um,188600
