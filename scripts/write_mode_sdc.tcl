source [file dirname [info script]]/../flow/common/stage.tcl

# CORNERS
# Each port budget counts from the register nearest the mean clock arrival at every corner
# loaded, so the writer takes all three corners of the hand-off views. The read-back needs
# names only.
set view_names {slow ss typical tt fast ff}
if {[info exists ::env(CHECK_SDC)]} {
  set corners slow
} else {
  set corners {slow typical fast}
}

# LIBRARIES
# CORNER_VIEWS names macro views with % for the corner, in place of the setup's one view.
if {[info exists ::env(CORNER_VIEWS)]} {
  set macro_libs {}
}
read_views
if {[info exists ::env(CORNER_VIEWS)]} {
  foreach corner $corners {
    foreach view $::env(CORNER_VIEWS) {
      read_liberty -corner $corner [string map [list % [dict get $view_names $corner]] $view]
    }
  }
}

# READ-BACK
# An object that the netlist lacks is only a warning here, which the make rule finds in the log.
if {[info exists ::env(CHECK_SDC)]} {
  read_verilog $build_dir/final/final.v
  link_design $design
  read_sdc $::env(CHECK_SDC)
  set clock_count [llength [all_clocks]]
  if {$clock_count == 0} {
    error "$::env(CHECK_SDC) defines no clock"
  }
  puts "read back $::env(CHECK_SDC) on $build_dir/final/final.v: $clock_count clocks"
  exit
}

# FINAL LAYOUT
# The database is never written. Parasitics come first, so that the mean arrivals are those
# of the extracted tree.
read_db $build_dir/final/final.odb
foreach corner $corners {
  read_spef -corner $corner $build_dir/final/final.spef
}

# ONE MODE
set sdc_mode $::env(SDC_MODE)
set clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(MODE_SDC)
puts "wrote $::env(MODE_SDC), mode $sdc_mode"
