name,figure,value
bse,bench_cycles,3836
bse,bench_docs_per_cycle,1
bse,bench_idle_end_ns,2284
bse,bench_idle_start_ns,408
bse,bench_survivor_bursts_end_ns,6356
bse,bench_survivor_bursts_start_ns,5336
bse,bench_two_term_end_ns,3269
bse,bench_two_term_start_ns,696
bse,bench_workload_end_ns,3273
bse,bench_workload_start_ns,699
bse,cell_area_um2,8739.46
bse,core_area_um2,16010.3
bse,die_area_um2,16569.6
bse,excepted_endpoints,0
bse,exceptions,1
bse,hold_slack_ns,0.008496
bse,period_ns,0.9375
bse,power_mw,43.7041
bse,setup_slack_ns,0.016196
bse,synth_cells,49285
bse,timed_endpoints,30774
bse,wire_length_um,261854
bse_eco1,bench_cycles,3836
bse_eco1,bench_docs_per_cycle,1
bse_eco1,bench_idle_end_ns,2284
bse_eco1,bench_idle_start_ns,408
bse_eco1,bench_survivor_bursts_end_ns,6356
bse_eco1,bench_survivor_bursts_start_ns,5336
bse_eco1,bench_two_term_end_ns,3269
bse_eco1,bench_two_term_start_ns,696
bse_eco1,bench_workload_end_ns,3273
bse_eco1,bench_workload_start_ns,699
bse_eco1,cell_area_um2,8598.85
bse_eco1,core_area_um2,16010.3
bse_eco1,die_area_um2,16569.6
bse_eco1,excepted_endpoints,0
bse_eco1,exceptions,1
bse_eco1,hold_slack_ns,0.002052
bse_eco1,period_ns,0.9375
bse_eco1,power_mw,57.4491
bse_eco1,setup_slack_ns,0.000537
bse_eco1,synth_cells,49259
bse_eco1,timed_endpoints,30738
bse_eco1,wire_length_um,256251
bse_eco2,bench_cycles,3836
bse_eco2,bench_docs_per_cycle,1
bse_eco2,bench_idle_end_ns,2284
bse_eco2,bench_idle_start_ns,408
bse_eco2,bench_survivor_bursts_end_ns,6356
bse_eco2,bench_survivor_bursts_start_ns,5336
bse_eco2,bench_two_term_end_ns,3269
bse_eco2,bench_two_term_start_ns,696
bse_eco2,bench_workload_end_ns,3273
bse_eco2,bench_workload_start_ns,699
bse_eco2,cell_area_um2,8739.46
bse_eco2,core_area_um2,16010.3
bse_eco2,die_area_um2,16569.6
bse_eco2,excepted_endpoints,0
bse_eco2,exceptions,1
bse_eco2,hold_slack_ns,0.008497
bse_eco2,period_ns,0.9375
bse_eco2,power_mw,43.7044
bse_eco2,setup_slack_ns,0.016196
bse_eco2,synth_cells,49139
bse_eco2,timed_endpoints,30774
bse_eco2,wire_length_um,262054
bse_eco3,bench_cycles,3836
bse_eco3,bench_docs_per_cycle,1
bse_eco3,bench_idle_end_ns,2284
bse_eco3,bench_idle_start_ns,408
bse_eco3,bench_survivor_bursts_end_ns,6446
bse_eco3,bench_survivor_bursts_start_ns,5426
bse_eco3,bench_two_term_end_ns,3269
bse_eco3,bench_two_term_start_ns,696
bse_eco3,bench_workload_end_ns,3273
bse_eco3,bench_workload_start_ns,699
bse_eco3,cell_area_um2,8739.46
bse_eco3,core_area_um2,16010.3
bse_eco3,die_area_um2,16569.6
bse_eco3,excepted_endpoints,0
bse_eco3,exceptions,1
bse_eco3,hold_slack_ns,0.008497
bse_eco3,period_ns,0.9375
bse_eco3,power_mw,43.705
bse_eco3,setup_slack_ns,0.016196
bse_eco3,synth_cells,49307
bse_eco3,timed_endpoints,30774
bse_eco3,wire_length_um,262294
