name,figure,value
fce,bench_cycles,13625
fce,bench_fails_per_cycle,4
fce,bench_workload_end_ns,31593.5
fce,bench_workload_start_ns,4922.8
fce,block_fail_rate_150mhz_mfps,600.06
fce,block_fail_rate_mfps,600.06
fce,cell_area_um2,388447
fce,core_area_um2,5.13678e+06
fce,die_area_um2,5.28e+06
fce,excepted_endpoints,6650
fce,exceptions,10
fce,hold_slack_ns,0.112806
fce,max_delays_ns,56.666
fce,period_ns,6.666
fce,power_mw,156.407
fce,setup_slack_ns,0.168286
fce,synth_cells,15512
fce,timed_endpoints,17236
fce,wire_length_um,1.84616e+06
fce_cluster,bench_cycles,13625
fce_cluster,bench_fails_per_cycle,4
fce_cluster,bench_workload_end_ns,31593.5
fce_cluster,bench_workload_start_ns,4922.8
fce_cluster,cell_area_um2,390221
fce_cluster,core_area_um2,1.03054e+06
fce_cluster,die_area_um2,1.04511e+06
fce_cluster,excepted_endpoints,0
fce_cluster,exceptions,2
fce_cluster,hold_slack_ns,0.058651
fce_cluster,period_ns,6.666
fce_cluster,power_mw,34.6747
fce_cluster,setup_slack_ns,0.172196
fce_cluster,synth_cells,19252
fce_cluster,timed_endpoints,12342
fce_cluster,wire_length_um,1.86042e+06
fce_init,bench_cycles,5529
fce_init,bench_fails_per_cycle,4
fce_init,bench_workload_end_ns,34938.8
fce_init,bench_workload_start_ns,4931.2
fce_init,block_fail_rate_mfps,533.333
fce_init,cell_area_um2,387382
fce_init,core_area_um2,5.13678e+06
fce_init,die_area_um2,5.28e+06
fce_init,excepted_endpoints,6650
fce_init,exceptions,10
fce_init,hold_slack_ns,0.115173
fce_init,max_delays_ns,57.5
fce_init,period_ns,7.5
fce_init,power_mw,111.388
fce_init,setup_slack_ns,0.511366
fce_init,synth_cells,15572
fce_init,timed_endpoints,17234
fce_init,wire_length_um,1.86661e+06
