name,figure,value
hpp_part,bench_bank_updates_per_kcycle,1001
hpp_part,bench_bank_updates_per_kcycle_sweep1,1001
hpp_part,bench_bank_updates_per_kcycle_ticks,1001
hpp_part,bench_branches_per_kcycle,4000
hpp_part,bench_partition0_records_per_kcycle_after_trace_resets,1001
hpp_part,cell_area_um2,5679.71
hpp_part,core_area_um2,8626.69
hpp_part,die_area_um2,9032.6
hpp_part,excepted_endpoints,516
hpp_part,exceptions,14
hpp_part,hold_slack_ns,0.01148
hpp_part,max_delays_ns,7.583
hpp_part,period_ns,0.833
hpp_part,power_mw,7.7546
hpp_part,setup_slack_ns,0.010207
hpp_part,synth_cells,32053
hpp_part,timed_endpoints,22112
hpp_part,wire_length_um,249170
hpp_top,bench_bank_updates_per_kcycle,1001
hpp_top,bench_bank_updates_per_kcycle_sweep1,1001
hpp_top,bench_bank_updates_per_kcycle_ticks,1001
hpp_top,bench_branches_per_kcycle,4000
hpp_top,bench_partition0_records_per_kcycle_after_trace_resets,1001
hpp_top,cell_area_um2,16662.2
hpp_top,core_area_um2,132312
hpp_top,die_area_um2,133919
hpp_top,excepted_endpoints,2056
hpp_top,exceptions,19
hpp_top,hold_slack_ns,0.007214
hpp_top,max_delays_ns,9.916
hpp_top,period_ns,0.833
hpp_top,power_mw,161.448
hpp_top,setup_slack_ns,0.010832
hpp_top,synth_cells,86362
hpp_top,timed_endpoints,82832
hpp_top,wire_length_um,857820
