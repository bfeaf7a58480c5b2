name,figure,value
rishikesh_sync,bench_hist_updates_per_cycle,12
rishikesh_sync,bench_packer_hits_per_cycle,3
rishikesh_sync,bench_workload_cycles,20036
rishikesh_sync,bench_workload_end_ns,150985
rishikesh_sync,bench_workload_start_ns,8391
rishikesh_sync,cell_area_um2,1.00321e+06
rishikesh_sync,core_area_um2,3.92753e+06
rishikesh_sync,die_area_um2,7.41473e+06
rishikesh_sync,excepted_endpoints,2136
rishikesh_sync,exceptions,28
rishikesh_sync,hold_slack_ns,0.027249
rishikesh_sync,max_delays_ns,13.102
rishikesh_sync,multicycles,-1
rishikesh_sync,period_ns,7.102
rishikesh_sync,power_mw,253.713
rishikesh_sync,setup_slack_ns,0.256828
rishikesh_sync,synth_cells,28949
rishikesh_sync,timed_endpoints,95020
rishikesh_sync,wire_length_um,4.33729e+06
rishikesh_sync_eco1,bench_hist_updates_per_cycle,12
rishikesh_sync_eco1,bench_packer_hits_per_cycle,3
rishikesh_sync_eco1,bench_workload_cycles,20036
rishikesh_sync_eco1,bench_workload_end_ns,150985
rishikesh_sync_eco1,bench_workload_start_ns,8391
rishikesh_sync_eco1,cell_area_um2,1.00378e+06
rishikesh_sync_eco1,core_area_um2,3.92753e+06
rishikesh_sync_eco1,die_area_um2,7.41473e+06
rishikesh_sync_eco1,excepted_endpoints,2136
rishikesh_sync_eco1,exceptions,28
rishikesh_sync_eco1,hold_slack_ns,0.027247
rishikesh_sync_eco1,max_delays_ns,13.102
rishikesh_sync_eco1,multicycles,-1
rishikesh_sync_eco1,period_ns,7.102
rishikesh_sync_eco1,power_mw,253.731
rishikesh_sync_eco1,setup_slack_ns,0.256828
rishikesh_sync_eco1,synth_cells,28973
rishikesh_sync_eco1,timed_endpoints,95038
rishikesh_sync_eco1,wire_length_um,4.34586e+06
