source [file dirname [info script]]/../common/stage.tcl
open_stage gplace

source scripts/top_scan.tcl

save_stage scan_stitch
