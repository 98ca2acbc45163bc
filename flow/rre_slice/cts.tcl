source [file dirname [info script]]/../common/stage.tcl
open_stage place

# CLOCK TREE
# LVT buffers throughout. The tree's skew is bounded so that the builder does
# not trade it for slack on paths that the SDC budgets from the mean arrival.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 30
set_propagated_clock [all_clocks]

# The port budgets now count from the tree's mean arrival.
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $build_dir/cts/skew.rpt
report_stage cts
save_stage cts
