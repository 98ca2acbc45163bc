name,figure,value
methone_rre,bench_droop_stall_cycles,3
methone_rre,bench_first_inval_after_read_cycles,11
methone_rre,bench_first_inval_cycles,10
methone_rre,bench_lookups_per_cycle,1.961
methone_rre,cell_area_um2,7910.52
methone_rre,core_area_um2,130905
methone_rre,die_area_um2,132566
methone_rre,excepted_endpoints,240
methone_rre,exceptions,10
methone_rre,hold_slack_ns,0.005475
methone_rre,max_delays_ns,1
methone_rre,period_ns,1.111
methone_rre,power_mw,175.815
methone_rre,setup_slack_ns,0.080101
methone_rre,synth_cells,29005
methone_rre,timed_endpoints,50824
methone_rre,wire_length_um,970936
methone_rre_epoch_reload,bench_droop_stall_cycles,3
methone_rre_epoch_reload,bench_first_inval_after_read_cycles,10
methone_rre_epoch_reload,bench_first_inval_cycles,9
methone_rre_epoch_reload,bench_lookups_per_cycle,1.975
methone_rre_epoch_reload,cell_area_um2,8189.29
methone_rre_epoch_reload,core_area_um2,130905
methone_rre_epoch_reload,die_area_um2,132566
methone_rre_epoch_reload,excepted_endpoints,240
methone_rre_epoch_reload,exceptions,10
methone_rre_epoch_reload,hold_slack_ns,0.005828
methone_rre_epoch_reload,max_delays_ns,1
methone_rre_epoch_reload,period_ns,1.111
methone_rre_epoch_reload,power_mw,173.702
methone_rre_epoch_reload,setup_slack_ns,0.007779
methone_rre_epoch_reload,synth_cells,28462
methone_rre_epoch_reload,timed_endpoints,49544
methone_rre_epoch_reload,wire_length_um,969118
rre_slice,bench_droop_stall_cycles,3
rre_slice,bench_first_inval_after_read_cycles,11
rre_slice,bench_first_inval_cycles,10
rre_slice,bench_lookups_per_cycle,1.961
rre_slice,cell_area_um2,1994.19
rre_slice,core_area_um2,5384.1
rre_slice,die_area_um2,9562.61
rre_slice,excepted_endpoints,0
rre_slice,exceptions,2
rre_slice,hold_slack_ns,0.007775
rre_slice,period_ns,1.111
rre_slice,power_mw,20.6284
rre_slice,setup_slack_ns,0.022167
rre_slice,synth_cells,8717
rre_slice,timed_endpoints,15839
rre_slice,wire_length_um,75697
