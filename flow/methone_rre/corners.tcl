# CORNERS
# From the clock tree on, setup is repaired at the slow corner and hold at the fast one. The
# slice and the sensor have a view for each corner, which the common Liberty script cannot
# give, so it reads the cells alone and the macro views follow here.
set corners {slow fast}
set corner_macro_libs [dict create \
  slow [list $::env(SLICE_LIB) $::env(SENSOR_LIB)] \
  fast [list $::env(SLICE_LIB_FAST) $::env(SENSOR_LIB_FAST)]]
set macro_libs {}

proc read_views {} {
  uplevel #0 [list source $::flow_dir/common/lef.tcl]
  uplevel #0 [list source $::flow_dir/common/liberty.tcl]
  foreach corner $::corners {
    foreach lib [dict get $::corner_macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# SCAN ENABLE
# The flow's mode leaves scan_en free so that hold repair sees the shift paths. Its setup at the
# functional period means nothing, since func holds it at 0 and shift runs at 10 ns, and its
# misses would only steer setup repair away from real paths. The stages leave its setup out.
proc leave_scan_enable_setup {} {
  set_false_path -setup -from [get_ports {scan_en scan_mode}]
}

# Each corner reads the same SPEF, since the kit has one set of extraction rules.
proc read_corner_spef {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# CLOCK ARRIVALS
# Mean, spread and insertion of each clock at its registers, as sign-off takes them (rising-edge
# registers, midway between early and late, with macros and clock gates left out), and the
# largest offset from the mean of the registers on port paths.
proc clock_arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc report_clock_arrivals {file} {
  set held_ports [get_ports {clk ring_clk scan_en scan_mode}]
  set inputs [delete_from_list [all_inputs] $held_ports]
  set port_registers [dict create]
  foreach cell [concat \
      [get_fanout -from $inputs -endpoints_only -only_cells] \
      [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set port_registers [get_full_name $cell] 1
  }
  set stream [open $file w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro] || [get_pins -quiet -of_objects $cell -filter "is_clock && direction == output"] ne ""} continue
      lappend pins $pin
    }
    foreach corner $::corners {
      set times {}
      set arrivals {}
      set worst 0.0
      set worst_pin ""
      set count 0
      foreach pin $pins {
        set time [clock_arrival $pin $corner $name]
        if {$time eq ""} continue
        lappend times $time
        dict set arrivals [get_full_name $pin] $time
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict for {pin time} $arrivals {
        if {![dict exists $port_registers [file dirname $pin]]} continue
        incr count
        if {abs($time - $mean) > $worst} {
          set worst [expr {abs($time - $mean)}]
          set worst_pin $pin
        }
      }
      set line [format "%s %s: %d registers, mean %.1f, min %.1f, max %.1f, %d port registers, worst %.1f from the mean at %s" \
        $name $corner [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $count $worst $worst_pin]
      puts $line
      puts $stream $line
    }
  }

  # The macros' clock pins, whose own latency comes on top.
  foreach pin [get_pins -of_objects [get_cells -filter "is_macro"] -filter "is_clock"] {
    foreach corner $::corners {
      with_output_to_variable text [list report_arrival -scene $corner -digits 1 $pin]
      if {[regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        set line [format "%s %s: arrival %.1f to %.1f" [get_full_name $pin] $corner $early $late]
        puts $line
        puts $stream $line
      }
    }
  }
  close $stream
}
