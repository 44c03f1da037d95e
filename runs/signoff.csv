name,figure,value
window_bank,bench_cycles,12595
window_bank,bench_headers_per_cycle,1.873
window_bank,bench_lockstep_headers_per_cycle,2
window_bank,bench_workload_end_ns,14561.8
window_bank,bench_workload_start_ns,2801.8
window_bank,cell_area_um2,3460.33
window_bank,core_area_um2,7991.59
window_bank,die_area_um2,8188.13
window_bank,excepted_endpoints,0
window_bank,exceptions,1
window_bank,hold_slack_ns,0.007399
window_bank,period_ns,1.176
window_bank,power_mw,23.9349
window_bank,setup_slack_ns,0.031409
window_bank,synth_cells,24298
window_bank,timed_endpoints,28620
window_bank,wire_length_um,158936
window_engine,bench_cycles,12595
window_engine,bench_headers_per_cycle,1.873
window_engine,bench_lockstep_headers_per_cycle,2
window_engine,bench_longest_gap_one_in_2_lane0,4
window_engine,bench_longest_gap_one_in_2_lane1,5
window_engine,bench_longest_gap_one_in_4_lane0,8
window_engine,bench_longest_gap_one_in_4_lane1,8
window_engine,bench_readies_after_trst_118ns,203
window_engine,bench_readies_after_trst_1ns,203
window_engine,bench_readies_after_trst_20ns,203
window_engine,bench_readies_after_trst_3ns,203
window_engine,bench_reads_one_in_2_lane0,503
window_engine,bench_reads_one_in_2_lane1,503
window_engine,bench_reads_one_in_4_lane0,380
window_engine,bench_reads_one_in_4_lane1,380
window_engine,bench_workload_end_ns,14561.8
window_engine,bench_workload_start_ns,2801.8
window_engine,cell_area_um2,6024.43
window_engine,core_area_um2,48372.9
window_engine,die_area_um2,48372.9
window_engine,excepted_endpoints,4068
window_engine,exceptions,17
window_engine,hold_slack_ns,0.005694
window_engine,max_delays_ns,26.176
window_engine,period_ns,1.176
window_engine,power_mw,153.733
window_engine,setup_slack_ns,0.009575
window_engine,synth_cells,40276
window_engine,timed_endpoints,57411
window_engine,wire_length_um,526360
