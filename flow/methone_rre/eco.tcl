source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/corners.tcl
open_stage route
leave_scan_enable_setup
read_corner_spef $build_dir/route/route.spef
set block [ord::get_db_block]

# CHANGES
# Each cell's master and place, so that the nets of new, resized and moved cells lose their
# wires and are routed again.
proc cell_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Legalizes and routes what changed since the states in before, with the given nets, then
# writes the database and extracts it again.
proc route_changes {before nets} {
  detailed_placement
  check_placement
  set touched [dict create]
  dict for {name state} [cell_states] {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [[$::block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $nets {
    dict set touched $name [$::block findNet $name]
  }
  dict for {name net} $touched {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $::build_dir/eco/drc.rpt \
    -verbose 1

  # The database and DEF are written before extraction, which drops the router's patches.
  save_stage eco
  write_def $::build_dir/eco/eco.def
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::build_dir/eco/eco.spef
  read_corner_spef $::build_dir/eco/eco.spef
  return [dict size $touched]
}

# PORT BUFFERS
# Sign-off wants a buffer between each switching port and the logic. The earlier stages buffer a
# port only where a limit or timing asks for it, so each port that still meets logic gets one
# here, next to its pin.
set unbuffered {}
foreach port [delete_from_list [concat [all_inputs] [all_outputs]] [get_ports {clk ring_clk}]] {
  set bterm [$block findBTerm [get_full_name $port]]
  foreach iterm [[$bterm getNet] getITerms] {
    if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
      lappend unbuffered $bterm
      break
    }
  }
}
puts "ports given a buffer: [llength $unbuffered]"
if {$unbuffered ne {}} {
  set before [cell_states]
  global_route -start_incremental
  foreach bterm $unbuffered {
    set pin [$bterm getBBox]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R \
      -location [list [ord::dbu_to_microns [$pin xCenter]] [ord::dbu_to_microns [$pin yCenter]]] \
      -buffer_name port_buffer -net_name port_net
  }
  route_changes $before {}
}

# HOLD
# The clock tree stage repairs hold with 10 ps in hand, and the routed wires keep most of it.
# Only a routed hold slack under the 5 ps that the top is held to is repaired here, to 5 ps. A
# repair to 10 ps on routed wires spent 3,500 buffers on 130 endpoints that all had 7 ps or more.
set hold_slack [worst_slack -min -corner fast]
puts [format "routed hold slack %.2f ps" $hold_slack]
if {$hold_slack < 5} {
  set before [cell_states]
  global_route -start_incremental
  repair_timing -hold -hold_margin 5
  set rerouted [route_changes $before {}]
  puts "hold repair: $rerouted nets routed again"
}

# SETUP
# The last setup misses on routed wires are repaired here, with the same 100% of the violating
# endpoints as the earlier stages. They are few, and run between the ports and the slices.
set setup_slack [worst_slack -max -corner slow]
puts [format "routed setup slack %.2f ps" $setup_slack]
if {$setup_slack < 0} {
  set before [cell_states]
  global_route -start_incremental
  repair_timing -setup -repair_tns 100
  set rerouted [route_changes $before {}]
  puts "setup repair: $rerouted nets routed again"
}

# NETS OVER THEIR LIMITS
# Long wires past the sensor break the slew limit once extracted. repair_design on this layout
# also buffers against crosstalk over the slices (3,976 buffers in one trial round, 22,608 at
# global route), so only the nets over a limit are repaired, one at a time, with 10% of the
# limit in hand. Each round is extracted and checked again, four rounds at most. The nets are
# read from the report's text, so its violations must match the timer's count, or a missed line
# would leave a net unrepaired.
proc limited_nets {} {
  with_output_to_variable violators {report_check_types -max_slew -max_capacitance -violators}
  set nets {}
  set violations 0
  foreach line [split $violators \n] {
    set pin [get_pins -quiet [lindex $line 0]]
    if {[string match *VIOLATED* $line] && $pin ne ""} {
      lappend nets [get_full_name [get_nets -of_objects $pin]]
      incr violations
    }
  }
  set counted [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$violations != $counted} {
    file delete $::build_dir/eco/eco.odb
    error "the timer counts $counted slew and capacitance violations, the report names $violations pins"
  }
  return [lsort -unique $nets]
}

# Sign-off's extraction put two long nets 0.8 ps over the 320 ps slew limit where this stage's
# kept them under it (run r24), so the stage repairs to 2% under the limit.
set_max_transition 313 [current_design]

# A wire that still breaks the limit after a round of buffers runs from one side of the halo to
# the other, through the 3 um gap above it or round under it, where no buffer can stand. From the
# second round such wires are drawn twice as wide instead.
create_ndr -name eco_wide -width *2
set nets [limited_nets]
for {set round 1} {$round <= 4 && $nets ne {}} {incr round} {
  set before [cell_states]
  global_route -start_incremental
  foreach net $nets {
    if {$round == 1} {
      rsz::repair_net_cmd [get_nets $net] 0 10 0
    } else {
      assign_ndr -ndr eco_wide -net $net
    }
  }
  set rerouted [route_changes $before $nets]
  puts "round $round: [llength $nets] nets over a limit, $rerouted routed again"
  set nets [limited_nets]
}


# Without any change the routed database goes on as it is.
if {$unbuffered eq {} && $hold_slack >= 5 && $setup_slack >= 0 && $round == 1} {
  save_stage eco
  write_def $build_dir/eco/eco.def
  file copy -force $build_dir/route/route.spef $build_dir/eco/eco.spef
}

# RECORD
puts "nets over a limit after the repair: [llength $nets]"
report_clock_arrivals $build_dir/eco/arrivals.txt
report_stage eco

# A net still over its limit takes the database away again, so that make reruns this stage.
if {$nets ne {}} {
  file delete $build_dir/eco/eco.odb
  error "[llength $nets] nets still over a limit after the repair, such as [lrange $nets 0 2]"
}
