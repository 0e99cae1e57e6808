name,figure,value
bfr_part,bench_copies_per_ns,4.4004
bfr_part,bench_first_copy_cycles,11
bfr_part,bench_loop_cycles,5
bfr_part,bench_mbist_cycles,5175
bfr_part,bench_workload_end_ns,9800
bfr_part,bench_workload_start_ns,7783.7
bfr_part,cell_area_um2,4212.7
bfr_part,core_area_um2,18330.2
bfr_part,die_area_um2,18952.7
bfr_part,excepted_endpoints,28
bfr_part,exceptions,4
bfr_part,hold_slack_ns,0.008326
bfr_part,period_ns,0.909
bfr_part,power_mw,51.3708
bfr_part,setup_slack_ns,0.008902
bfr_part,synth_cells,20746
bfr_part,timed_endpoints,34151
bfr_part,wire_length_um,446769
