name,figure,value
age_slice,bench_cycles,9121
age_slice,bench_stall_backlog_after,84.7
age_slice,bench_stall_backlog_before,84.4
age_slice,bench_sustained_flits_per_cycle,7
age_slice,cell_area_um2,4630.51
age_slice,core_area_um2,19987.4
age_slice,die_area_um2,20379.3
age_slice,excepted_endpoints,0
age_slice,exceptions,2
age_slice,hold_slack_ns,0.008971
age_slice,period_ns,0.943
age_slice,power_mw,32.4954
age_slice,setup_slack_ns,0.011863
age_slice,synth_cells,22132
age_slice,timed_endpoints,25654
age_slice,wire_length_um,335192
