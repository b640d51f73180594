name,figure,value
lsq_slice,bench_counted_throughput,2.733
lsq_slice,bench_hit_latency,7
lsq_slice,bench_load_throughput,2.734
lsq_slice,bench_window_end_ns,4041
lsq_slice,bench_window_start_ns,705
lsq_slice,cell_area_um2,5336.57
lsq_slice,core_area_um2,16438.9
lsq_slice,die_area_um2,16593
lsq_slice,excepted_endpoints,0
lsq_slice,exceptions,2
lsq_slice,hold_slack_ns,0.006028
lsq_slice,period_ns,1.111
lsq_slice,power_mw,36.9541
lsq_slice,setup_slack_ns,0.003432
lsq_slice,synth_cells,32402
lsq_slice,timed_endpoints,24124
lsq_slice,wire_length_um,379994
lsq_top,bench_counted_throughput,2.733
lsq_top,bench_hit_latency,7
lsq_top,bench_load_throughput,2.734
lsq_top,bench_window_end_ns,4041
lsq_top,bench_window_start_ns,705
lsq_top,cell_area_um2,7015.63
lsq_top,core_area_um2,94951.3
lsq_top,die_area_um2,94951.3
lsq_top,excepted_endpoints,92
lsq_top,exceptions,8
lsq_top,hold_slack_ns,0.008008
lsq_top,max_delays_ns,11.111
lsq_top,multicycles,17
lsq_top,period_ns,1.111
lsq_top,power_mw,163.78
lsq_top,setup_slack_ns,0.003348
lsq_top,synth_cells,34243
lsq_top,timed_endpoints,39140
lsq_top,wire_length_um,608695
lsq_top_counters,bench_counted_throughput,2.733
lsq_top_counters,bench_hit_latency,7
lsq_top_counters,bench_load_throughput,2.734
lsq_top_counters,bench_window_end_ns,4041
lsq_top_counters,bench_window_start_ns,705
lsq_top_counters,cell_area_um2,6885.06
lsq_top_counters,core_area_um2,94951.3
lsq_top_counters,die_area_um2,94951.3
lsq_top_counters,excepted_endpoints,92
lsq_top_counters,exceptions,8
lsq_top_counters,hold_slack_ns,0.008011
lsq_top_counters,max_delays_ns,11.111
lsq_top_counters,multicycles,17
lsq_top_counters,period_ns,1.111
lsq_top_counters,power_mw,161.712
lsq_top_counters,setup_slack_ns,0.005
lsq_top_counters,synth_cells,34243
lsq_top_counters,timed_endpoints,39140
lsq_top_counters,wire_length_um,616813
