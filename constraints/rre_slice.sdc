# MODE
# The sign-off command names func or shift in SIGNOFF_MODE. The flow mode is func with scan_en
# and scan_mode left free so that layout repairs hold on the shift paths too, and views is flow
# for the slice's timing views, which then hold the scan arcs too.
if {[info exists ::sdc_mode]} {
  set slice_mode $::sdc_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set slice_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set slice_mode $::env(SDC_MODE)
} else {
  set slice_mode flow
}
if {$slice_mode ni {func shift flow views}} {
  error "rre_slice.sdc: unknown mode $slice_mode"
}

# CLOCK
if {$slice_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1111
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# TEST MODE
if {$slice_mode eq "shift"} {
  # scan_mode stays at 1 while the chains shift, and scan_en is timed like any other input.
  set_case_analysis 1 [get_ports scan_mode]
} elseif {$slice_mode eq "func"} {
  # Functional use holds scan_en and scan_mode at 0.
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# DRIVERS AND LOADS
# The views leave out the driving cell, which would otherwise be counted into every arc.
if {$slice_mode ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]
# The top's port registers take the slice's output slew as their input slew, so it is bounded.
set_max_transition 100 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [expr {round(0.6 * $core_period)}]
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max $outside [all_inputs -no_clocks]
set_input_delay {*}$core_clock -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core_clock -max $outside [all_outputs]
set_output_delay {*}$core_clock -min 0 [all_outputs]
