name,figure,value
fce,bench_cycles,5539
fce,bench_fails_per_cycle,4
fce,bench_workload_end_ns,34938.8
fce,bench_workload_start_ns,4931.2
fce,block_fail_rate_mfps,533.333
fce,cell_area_um2,376096
fce,core_area_um2,5.13678e+06
fce,die_area_um2,5.28e+06
fce,excepted_endpoints,6644
fce,exceptions,10
fce,hold_slack_ns,0.106947
fce,max_delays_ns,57.5
fce,period_ns,7.5
fce,power_mw,110.751
fce,setup_slack_ns,0.326401
fce,synth_cells,15575
fce,timed_endpoints,17182
fce,wire_length_um,1.80199e+06
fce_cluster,bench_cycles,5539
fce_cluster,bench_fails_per_cycle,4
fce_cluster,bench_workload_end_ns,34938.8
fce_cluster,bench_workload_start_ns,4931.2
fce_cluster,cell_area_um2,371380
fce_cluster,core_area_um2,1.03054e+06
fce_cluster,die_area_um2,1.04511e+06
fce_cluster,excepted_endpoints,0
fce_cluster,exceptions,2
fce_cluster,hold_slack_ns,0.0827
fce_cluster,period_ns,7.5
fce_cluster,power_mw,24.8214
fce_cluster,setup_slack_ns,0.359183
fce_cluster,synth_cells,19184
fce_cluster,timed_endpoints,12262
fce_cluster,wire_length_um,1.70445e+06
fce_drained,bench_cycles,5227
fce_drained,bench_fails_per_cycle,4
fce_drained,bench_workload_end_ns,32778.8
fce_drained,bench_workload_start_ns,2771.2
fce_drained,block_fail_rate_mfps,533.333
fce_drained,cell_area_um2,376239
fce_drained,core_area_um2,5.13678e+06
fce_drained,die_area_um2,5.28e+06
fce_drained,excepted_endpoints,6644
fce_drained,exceptions,10
fce_drained,hold_slack_ns,0.107161
fce_drained,max_delays_ns,57.5
fce_drained,period_ns,7.5
fce_drained,power_mw,110.999
fce_drained,setup_slack_ns,0.326481
fce_drained,synth_cells,15606
fce_drained,timed_endpoints,17182
fce_drained,wire_length_um,1.8055e+06
