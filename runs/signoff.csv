name,figure,value
bfr_part,bench_balanced_copies_per_ns,4.4004
bfr_part,bench_copies_per_ns,4.4004
bfr_part,bench_first_copy_cycles,11
bfr_part,bench_loop_cycles,5
bfr_part,bench_mbist_cycles,5239
bfr_part,bench_workload_end_ns,40278.6
bfr_part,bench_workload_start_ns,38341.6
bfr_part,cell_area_um2,4048.81
bfr_part,core_area_um2,18330.2
bfr_part,die_area_um2,18952.7
bfr_part,excepted_endpoints,28
bfr_part,exceptions,4
bfr_part,hold_slack_ns,0.010322
bfr_part,period_ns,0.909
bfr_part,power_mw,51.4979
bfr_part,setup_slack_ns,0.018648
bfr_part,synth_cells,20543
bfr_part,timed_endpoints,35858
bfr_part,wire_length_um,432945
bfr_top,bench_balanced_copies_per_ns,4.4004
bfr_top,bench_copies_per_ns,4.4004
bfr_top,bench_first_copy_cycles,11
bfr_top,bench_loop_cycles,5
bfr_top,bench_mbist_cycles,5239
bfr_top,bench_workload_end_ns,40279.6
bfr_top,bench_workload_start_ns,38344.3
bfr_top,cell_area_um2,8380.48
bfr_top,core_area_um2,193213
bfr_top,die_area_um2,197029
bfr_top,excepted_endpoints,818
bfr_top,exceptions,15
bfr_top,hold_slack_ns,0.012006
bfr_top,max_delays_ns,0.909
bfr_top,period_ns,0.909
bfr_top,power_mw,266.906
bfr_top,setup_slack_ns,0.02721
bfr_top,synth_cells,28136
bfr_top,timed_endpoints,92579
bfr_top,wire_length_um,760224
