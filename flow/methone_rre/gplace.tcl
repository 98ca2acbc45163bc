source [file dirname [info script]]/../common/stage.tcl
open_stage scan_swap

# GLOBAL PLACEMENT
# The top's logic is small beside its sensor row, so the density target only keeps clusters
# from packing tighter than the repairs can follow. Scan inputs are still open, and the stitch
# follows this placement.
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_stage gplace
save_stage gplace
