name,figure,value
orris_ic,bench_bist_cycles,1442
orris_ic,bench_cycles,24507
orris_ic,bench_fetches_per_cycle,4
orris_ic,bench_hit_latency_idle_cycles,12
orris_ic,bench_hit_latency_loaded_cycles,1
orris_ic,bench_stream_fetches_per_cycle,4
orris_ic,bench_stream_window_misses,0
orris_ic,bench_window_end_ns,3146.8
orris_ic,bench_window_start_ns,1215.5
orris_ic,cell_area_um2,4844.35
orris_ic,core_area_um2,244039
orris_ic,die_area_um2,244522
orris_ic,excepted_endpoints,1538
orris_ic,exceptions,13
orris_ic,hold_slack_ns,0.004974
orris_ic,max_delays_ns,10.943
orris_ic,period_ns,0.943
orris_ic,power_mw,397.956
orris_ic,setup_slack_ns,-0.01965
orris_ic,synth_cells,19763
orris_ic,timed_endpoints,66923
orris_ic,wire_length_um,1.65847e+06
orris_ic_bank,bench_bist_cycles,1442
orris_ic_bank,bench_cycles,73098
orris_ic_bank,bench_fetches_per_cycle,4
orris_ic_bank,bench_hit_latency_idle_cycles,12
orris_ic_bank,bench_hit_latency_loaded_cycles,1
orris_ic_bank,bench_split_stream_after_other_fetches_per_cycle,4
orris_ic_bank,bench_split_stream_after_other_window_misses,0
orris_ic_bank,bench_split_stream_fetches_per_cycle,4
orris_ic_bank,bench_split_stream_window_misses,0
orris_ic_bank,bench_stream_fetches_per_cycle,4
orris_ic_bank,bench_stream_window_misses,0
orris_ic_bank,bench_window_end_ns,3146.8
orris_ic_bank,bench_window_start_ns,1215.5
orris_ic_bank,cell_area_um2,5360.93
orris_ic_bank,core_area_um2,21947
orris_ic_bank,die_area_um2,22604.8
orris_ic_bank,excepted_endpoints,0
orris_ic_bank,exceptions,8
orris_ic_bank,hold_slack_ns,0.000269
orris_ic_bank,period_ns,0.943
orris_ic_bank,power_mw,46.8421
orris_ic_bank,setup_slack_ns,0.010105
orris_ic_bank,synth_cells,32454
orris_ic_bank,timed_endpoints,67295
orris_ic_bank,wire_length_um,414625
