source [file dirname [info script]]/../common/stage.tcl
open_stage scan_stitch

# INPUT BUFFERS
# Every switching input gets a buffer beside its pin, as in the slice, so that no port drives
# logic directly and the chip sees one known pin per port.
buffer_ports -inputs

# ELECTRICAL REPAIR
# scan_en reaches every flop and clock gate, and gets its buffer tree here.
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# LEGAL PLACEMENT AND SETUP REPAIR
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement

# A second round after legalization mends the few long paths that the first leaves, such as the
# hub steering that runs from the east pins to the far slices of the west column.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement

# SCAN CHAINS
source scripts/top_scan_trace.tcl

estimate_parasitics -placement
report_stage place
save_stage place
write_def $build_dir/place/placed.def
