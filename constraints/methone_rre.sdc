# MODE
# The sign-off command names func or shift in SIGNOFF_MODE. The flow mode is func with scan_en
# and scan_mode left free so that layout repairs hold on the shift paths too, and views is flow
# for the hand-off timing views.
if {[info exists ::sdc_mode]} {
  set top_mode $::sdc_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set top_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set top_mode $::env(SDC_MODE)
} else {
  set top_mode flow
}
if {$top_mode ni {func shift shift_enable flow views}} {
  error "methone_rre.sdc: unknown mode $top_mode"
}

# CLOCKS
if {$top_mode in {shift shift_enable}} {
  set core_period 10000
} else {
  set core_period 1111
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST MODE
# shift_enable is shift with scan_en free, timed on the shift clocks below. The sign-off command
# runs shift, because it wants every path between the clocks bounded to 1 ns, which a 4 ns port
# budget into both clock domains cannot meet. The project's flat timing check runs shift_enable.
if {$top_mode eq "shift"} {
  # The chains shift with scan_en and scan_mode held at 1.
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
} elseif {$top_mode eq "shift_enable"} {
  set_case_analysis 1 [get_ports scan_mode]
} elseif {$top_mode eq "func"} {
  # Functional use holds scan_en and scan_mode at 0.
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# DRIVERS AND LOADS
# A timing view leaves the driver to its user, because the model would count it into every arc.
if {$top_mode ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
if {$top_mode in {shift shift_enable}} {
  set link_input 4000
  set link_output 4000
  set hub_delay 4000
  set scan_delay 4000
} else {
  set link_input 555
  set link_output 500
  set hub_delay 445
  # Scan ports carry nothing outside shift. A quarter of the period leaves the top the time
  # to reach the farthest slice's scan pins.
  set scan_delay 278
}
set ring_delay 4000

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# LINK PORTS
set link_inputs [get_ports -filter "direction == input" link_*]
set link_outputs [get_ports -filter "direction == output" link_*]
set_input_delay {*}$core_clock -max $link_input $link_inputs
set_input_delay {*}$core_clock -min 0 $link_inputs
set_output_delay {*}$core_clock -max $link_output $link_outputs
set_output_delay {*}$core_clock -min 0 $link_outputs

# HUB PORTS
set hub_inputs [get_ports -filter "direction == input" hub_*]
set hub_outputs [get_ports -filter "direction == output" hub_*]
set_input_delay {*}$core_clock -max $hub_delay $hub_inputs
set_input_delay {*}$core_clock -min 0 $hub_inputs
set_output_delay {*}$core_clock -max $hub_delay $hub_outputs
set_output_delay {*}$core_clock -min 0 $hub_outputs

# REGISTER RING
set ring_inputs [get_ports -filter "direction == input" {ring_in_* ring_out_*}]
set ring_outputs [get_ports -filter "direction == output" {ring_in_* ring_out_*}]
set_input_delay {*}$ring_clock -max $ring_delay $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max $ring_delay $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# SCAN PORTS
set ring_scan_in [get_ports {scan_in[19]}]
set ring_scan_out [get_ports {scan_out[19]}]
set core_scan_inputs [delete_from_list [get_ports {scan_en scan_mode scan_in*}] $ring_scan_in]
set core_scan_outputs [delete_from_list [get_ports scan_out*] $ring_scan_out]
set_input_delay {*}$core_clock -max $scan_delay $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $scan_delay $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$ring_clock -max $ring_delay $ring_scan_in
set_input_delay {*}$ring_clock -min 0 $ring_scan_in
set_output_delay {*}$ring_clock -max $ring_delay $ring_scan_out
set_output_delay {*}$ring_clock -min 0 $ring_scan_out

# scan_en also reaches the ring side's scan flops, which take it on ring_clk. The layout takes this
# budget only on routed wires, where the last hold repair sees it. Given from placement on, it led
# the clock tree stage's repairs into a congested global route (run r25).
set scan_enable_on_ring [expr {$top_mode eq "shift_enable" || ($top_mode eq "flow" && [info exists ::wires_routed])}]
if {$scan_enable_on_ring} {
  set_input_delay {*}$ring_clock -max $ring_delay -add_delay [get_ports scan_en]
  set_input_delay {*}$ring_clock -min 0 -add_delay [get_ports scan_en]
}

# RESETS
# The asynchronous resets reach only synchronizer clear pins, and their wires are bounded by the
# 1 ns crossing limit.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# A release near the clock edge is absorbed by the synchronizers, so removal is not checked.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# The ring node's handshake and read-back are qualified by synchronized toggles, so every path
# between the clocks is bounded to let the held data settle before the toggle is seen.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between unrelated clocks, whose edges take every relative position.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# scan_en is timed against each register's own shift clock by its budget on that clock. Its path
# from the other clock's budget is the same wire judged against the wrong clock, so it is false.
if {$scan_enable_on_ring} {
  set ring_scan_enables [get_pins -of_objects [all_registers -clock ring_clk] -filter "lib_pin_name == SE"]
  set core_scan_enables [concat [get_pins -of_objects [all_registers -clock clk] -filter "lib_pin_name == SE"] \
    [get_pins -hierarchical */u_icg/SE] [get_pins u_slice_*/scan_en]]
  set_false_path -from [get_clocks clk] -to $ring_scan_enables
  set_false_path -from [get_clocks ring_clk] -to $core_scan_enables
}

# SENSOR
# The sensor's views give the same times at every corner, so it takes the derate of a
# typical-only view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */droop_temp_sensor]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */droop_temp_sensor]

# The asynchronous droop alarm must reach the first stage of its synchronizer within the 1 ns
# crossing limit.
set alarm_stage [get_pins u_sensor_if/u_alarm_sync/stage1*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_pins u_sensor/droop_alarm] -to $alarm_stage
# The alarm has no clock, so hold on the first stage is not checked.
set_false_path -hold -from [get_pins u_sensor/droop_alarm] -to $alarm_stage
