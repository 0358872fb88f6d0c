name,figure,value
buffet_cluster,bench_cycles,4911
buffet_cluster,bench_fill_latency,6
buffet_cluster,bench_fill_rate,1
buffet_cluster,bench_read_latency,4
buffet_cluster,bench_read_rate,2
buffet_cluster,bench_window_end_ns,4032
buffet_cluster,bench_window_start_ns,480
buffet_cluster,cell_area_um2,6431.31
buffet_cluster,core_area_um2,75648.9
buffet_cluster,die_area_um2,76974.9
buffet_cluster,excepted_endpoints,922
buffet_cluster,exceptions,16
buffet_cluster,hold_slack_ns,0.007288
buffet_cluster,max_delays_ns,15.888
buffet_cluster,period_ns,0.888
buffet_cluster,power_mw,146.508
buffet_cluster,setup_slack_ns,0.009546
buffet_cluster,synth_cells,32750
buffet_cluster,timed_endpoints,40712
buffet_cluster,wire_length_um,538771
buffet_tile,bench_cycles,75657
buffet_tile,bench_fill_latency,6
buffet_tile,bench_fill_rate,0.9995
buffet_tile,bench_fill_rate_mixed_one_to_four,0.9995
buffet_tile,bench_fill_rate_mixed_two_to_eight,1
buffet_tile,bench_fill_rate_one_beat,1
buffet_tile,bench_fill_rate_one_to_eight,0.9997
buffet_tile,bench_fill_rate_sixteen_beat,1
buffet_tile,bench_fill_rate_two_to_eight,0.9998
buffet_tile,bench_read_latency,4
buffet_tile,bench_read_rate,2
buffet_tile,bench_read_rate_mixed_one_to_four,2
buffet_tile,bench_read_rate_mixed_two_to_eight,2
buffet_tile,bench_read_rate_one_beat,2
buffet_tile,bench_read_rate_one_to_eight,2
buffet_tile,bench_read_rate_sixteen_beat,2
buffet_tile,bench_read_rate_two_to_eight,2
buffet_tile,bench_window_end_ns,4032
buffet_tile,bench_window_start_ns,480
buffet_tile,bench_workload_end_ns,4356
buffet_tile,cell_area_um2,2934.01
buffet_tile,core_area_um2,4263.34
buffet_tile,die_area_um2,4567.19
buffet_tile,excepted_endpoints,0
buffet_tile,exceptions,1
buffet_tile,hold_slack_ns,0.012925
buffet_tile,period_ns,0.888
buffet_tile,power_mw,9.99128
buffet_tile,setup_slack_ns,0.02708
buffet_tile,synth_cells,20244
buffet_tile,timed_endpoints,13186
buffet_tile,wire_length_um,117869
