# SESSION SETUP
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/$design/setup.tcl
set_thread_count $::env(THREADS)

# OPENING AND SAVING
proc read_views {} {
  uplevel #0 [list source $::flow_dir/common/lef.tcl]
  uplevel #0 [list source $::flow_dir/common/liberty.tcl]
}

proc read_constraints {} {
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  uplevel #0 [list source $::flow_dir/common/rc.tcl]
}

proc open_netlist {} {
  read_views
  read_verilog $::env(NETLIST)
  link_design $::design
  read_constraints
}

# From the clock tree on, ::clock_tree_built is set before the SDC is read, so that the port
# budgets count from the tree's mean arrival.
set tree_stages {cts groute route eco final}

# From the routed database on, ::wires_routed is set as well, for constraints that only the last
# repairs take.
set routed_stages {route eco final}

proc open_stage {previous} {
  read_views
  read_db $::build_dir/$previous/$previous.odb
  if {$previous in $::tree_stages} {
    set ::clock_tree_built 1
  }
  if {$previous in $::routed_stages} {
    set ::wires_routed 1
  }
  read_constraints
  if {$previous in $::tree_stages} {
    set_propagated_clock [all_clocks]
  }
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {stage} {
  global_connect
  write_db $::build_dir/$stage/$stage.odb
}

# AREA AND UTILIZATION
proc area_summary {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {$type eq "CORE_WELLTAP" || $type eq "ENDCAP"} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {$type eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
      continue
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
  set used [expr {$cell_area + $tap_area + $macro_area}]
  return [dict create cells $cells cell_area_um2 $cell_area tap_area_um2 $tap_area \
    macro_area_um2 $macro_area core_area_um2 $core_area \
    utilization_pct [expr {100.0 * $used / $core_area}] \
    slvt_pct [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]
}

# STAGE REPORT
proc report_stage {stage} {
  set figures [area_summary]
  dict set figures setup_slack_ps [worst_slack -max]
  dict set figures setup_tns_ps [total_negative_slack -max]
  dict set figures hold_slack_ps [worst_slack -min]
  if {[llength $::corners] > 1} {
    foreach corner $::corners {
      dict set figures setup_slack_ps_$corner [worst_slack -max -corner $corner]
      dict set figures hold_slack_ps_$corner [worst_slack -min -corner $corner]
    }
  }
  set file [open $::build_dir/$stage/summary.txt w]
  dict for {name value} $figures {
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
      set value [format %.2f $value]
    }
    puts $file "$name $value"
    puts "$stage: $name $value"
  }
  close $file
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $::build_dir/$stage/setup_paths.rpt
  report_checks -path_delay min -group_path_count 5 > $::build_dir/$stage/hold_paths.rpt
}
