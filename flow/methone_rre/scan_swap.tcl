source [file dirname [info script]]/../common/stage.tcl
open_stage pdn

source scripts/top_scan_swap.tcl

save_stage scan_swap
