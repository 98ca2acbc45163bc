source [file dirname [info script]]/../common/stage.tcl
open_stage gplace

source scripts/scan_stitch.tcl

save_stage scan_stitch
