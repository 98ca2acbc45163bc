source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/corners.tcl
open_stage cts
leave_scan_enable_setup

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.25

global_route -verbose -congestion_report_file $build_dir/groute/congestion.rpt

# REPAIR ON ROUTED ESTIMATES
# Hold waits for the extracted wires of the ECO stage. On global-route estimates the clock
# arrives 60 to 120 ps later than once routed and twice as spread, and hold buffers placed
# against that skew land on port and slice paths that never needed them.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -repair_tns 100
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/groute/congestion.rpt
check_placement

# REPORT AND SAVE
estimate_parasitics -global_routing
puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
report_clock_arrivals $build_dir/groute/arrivals.txt
report_stage groute
save_stage groute
