source [file dirname [info script]]/../common/stage.tcl

# ONE CORNER A SESSION
# With several corners loaded, the fast view would take the slow clock-to-output.
set view $::env(VIEW_CORNER)
set corners [list [dict get {ss slow tt typical ff fast} $view]]
set macro_libs [list $build_dir/../rre_slice/views/rre_slice_$view.lib views/droop_temp_sensor_$view.lib]
set sdc_mode views
open_stage final
read_spef -corner [lindex $corners 0] $build_dir/final/final.spef

# TIMING VIEW
set view_dir $build_dir/views
file mkdir $view_dir
write_timing_model -library_name methone_rre_$view -cell_name methone_rre $view_dir/methone_rre_$view.lib

# ABSTRACT
if {$view eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/methone_rre.lef
}
