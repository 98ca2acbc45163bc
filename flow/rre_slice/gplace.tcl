source [file dirname [info script]]/../common/stage.tcl
open_stage scan_swap

# GLOBAL PLACEMENT
# Pins and SRAMs are fixed, so one timing-driven pass places the cells.
# Scan inputs are still open, and the stitch follows this placement.
global_placement -timing_driven -routability_driven -density 0.62 \
  -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_stage gplace
save_stage gplace
