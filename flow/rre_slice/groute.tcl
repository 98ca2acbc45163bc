source [file dirname [info script]]/../common/stage.tcl
open_stage cts

# GLOBAL ROUTE
# M2 carries the escapes from the cells' M1 pins and the rails' vias, so it
# keeps more room.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M6 0.25
global_route -verbose

# REPAIR ON ROUTED ESTIMATES
# Hold binds at the fast corner, where the extracted slice reads 1 to 2 ps
# worse than this estimate. A 30 ps margin cost some 1,900 more buffers on
# the scan and input paths.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/groute/congestion.rpt
check_placement

estimate_parasitics -global_routing
report_stage groute
save_stage groute
