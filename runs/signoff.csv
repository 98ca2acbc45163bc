name,figure,value
rre_slice,bench_droop_stall_cycles,3
rre_slice,bench_first_inval_cycles,9
rre_slice,bench_lookups_per_cycle,1.975
rre_slice,cell_area_um2,1889.63
rre_slice,core_area_um2,5384.1
rre_slice,die_area_um2,9562.61
rre_slice,excepted_endpoints,0
rre_slice,exceptions,2
rre_slice,hold_slack_ns,0.007397
rre_slice,period_ns,1.111
rre_slice,power_mw,20.4105
rre_slice,setup_slack_ns,0.035514
rre_slice,synth_cells,8129
rre_slice,timed_endpoints,12338
rre_slice,wire_length_um,74442.8
