# CORNERS
# The common Liberty script reads one view of each macro, so here it reads the cells alone and
# read_views adds the slice's and the sensor's view for each corner.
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

# SCAN ENABLE SETUP
# Setup from scan_en at the 1,111 ps clk period is false, because func mode holds it at 0 and
# it is timed on the 10 ns shift clocks in shift_enable mode. Hold stays, the same in all modes.
proc leave_scan_enable_setup {} {
  set_false_path -setup -from [get_ports scan_en]
}

# ONE SPEF FOR BOTH CORNERS
proc read_corner_spef {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# CLOCK ARRIVALS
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

  # MACRO CLOCK PINS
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
