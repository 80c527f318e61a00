name,figure,value
age_slice,bench_conflict_credit_wait,10
age_slice,bench_cycles,9123
age_slice,bench_stall_backlog_after,86.4
age_slice,bench_stall_backlog_before,86.2
age_slice,bench_sustained_flits_per_cycle,7
age_slice,cell_area_um2,4653.69
age_slice,core_area_um2,17544.5
age_slice,die_area_um2,17915.9
age_slice,excepted_endpoints,0
age_slice,exceptions,2
age_slice,hold_slack_ns,0.009976
age_slice,period_ns,0.943
age_slice,power_mw,32.7353
age_slice,setup_slack_ns,0.011667
age_slice,synth_cells,22207
age_slice,timed_endpoints,25654
age_slice,wire_length_um,327164
age_top,bench_conflict_credit_wait,10
age_top,bench_cycles,9123
age_top,bench_stall_backlog_after,86.4
age_top,bench_stall_backlog_before,86.2
age_top,bench_sustained_flits_per_cycle,7
age_top,cell_area_um2,7564.25
age_top,core_area_um2,203911
age_top,die_area_um2,207063
age_top,excepted_endpoints,506
age_top,exceptions,14
age_top,hold_slack_ns,0.002249
age_top,max_delays_ns,0.943
age_top,period_ns,0.943
age_top,power_mw,317.763
age_top,setup_slack_ns,0.000235
age_top,synth_cells,24504
age_top,timed_endpoints,57920
age_top,wire_length_um,1.57636e+06
