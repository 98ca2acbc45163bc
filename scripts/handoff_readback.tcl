# HAND-OFF READ-BACK
# Reads the files of the hand-off folder back in a fresh session, one part a session, the way
# an integrator's router and timer would take them. STEP names the part:
#   abstracts     the three LEF abstracts in the router: size, pins and obstructions
#   top_def       the delivered top's routed DEF in the router, its slices and sensor bound to
#                 the hand-off abstracts
#   timing        LEVEL's netlist, SPEF and the SDC of MODE in the timer at SS, the top's
#                 macros by the hand-off Liberty views
#   views         each level's Liberty views of all three corners, bound to a probe instance
# Each step prints what it read and ends with "read back STEP"; any failure stops the session
# with an error first, so a missing line in the log is a failure of the make rule.
set handoff $::env(HANDOFF)
set platform_dir $::env(PLATFORM_DIR)
set step $::env(STEP)
set_thread_count $::env(THREADS)

proc need {file} {
  if {![file exists $file]} {
    error "hand-off file missing: $file"
  }
  return $file
}

proc read_cell_lefs {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
}

# The cell libraries of one corner, and the SRAMs' typical view for every corner.
proc read_cell_libs {corner code} {
  set lib_dir $::platform_dir/lib/NLDM
  foreach flavor {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavor}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${code}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavor}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavor}_${code}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${code}_nldm_211120.lib.gz
  }
  foreach master {fakeram_256x64 fakeram_256x128} {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

proc master_summary {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no abstract of $name"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set pins [llength [$master getMTerms]]
  set obstructions [llength [$master getObstructions]]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {$pins == 0 || $width <= 0 || $height <= 0} {
    error "abstract of $name is empty"
  }
  puts [format "%s: %.3f x %.3f um, %d pins, %d obstructions" $name $width $height $pins $obstructions]
  return [list $width $height $pins]
}

# Every driver of the netlist must carry parasitics from the SPEF, except a driver whose net
# has no load, which no extraction writes.
proc check_annotation {what} {
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "$what: no annotation summary in the timer's report"
  }
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial] || $partial > 0} {
    error "$what: drivers partly without parasitics"
  }
  set unloaded 0
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -of_objects $net -filter "direction==input"]] \
      + [llength [get_ports -of_objects $net -filter "direction==output"]]}]
    if {$loads > 0} {
      error "$what: driver $name with $loads loads has no parasitics"
    }
    incr unloaded
  }
  if {$unloaded != $unannotated} {
    error "$what: $unannotated unannotated drivers reported, $unloaded read"
  }
  puts "$what: every loaded driver annotated ($unannotated drivers without a load and without parasitics)"
}

proc struct_diff {a b} {
  set rest {}
  foreach item $a {
    if {$item ni $b} {
      lappend rest $item
    }
  }
  return $rest
}

proc read_mode_sdc {file} {
  read_sdc [need $file]
  set clocks [llength [all_clocks]]
  if {$clocks == 0} {
    error "$file defines no clock"
  }
  puts "[file tail $file]: $clocks clocks"
}

switch $step {
  abstracts {
    read_cell_lefs
    foreach lef {rre_slice.lef droop_temp_sensor.lef methone_rre.lef} {
      read_lef [need $handoff/$lef]
    }
    foreach name {rre_slice droop_temp_sensor methone_rre} {
      master_summary $name
    }
  }
  top_def {
    read_cell_lefs
    read_lef [need $handoff/rre_slice.lef]
    read_lef [need $handoff/droop_temp_sensor.lef]
    read_def [need $::env(TOP_DEF)]
    set block [ord::get_db_block]
    set counts [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        dict incr counts [$master getName]
      }
    }
    puts "hard macros: $counts"
    set slices [expr {[dict exists $counts rre_slice] ? [dict get $counts rre_slice] : 0}]
    set sensors [expr {[dict exists $counts droop_temp_sensor] ? [dict get $counts droop_temp_sensor] : 0}]
    if {$slices != 8 || $sensors != 1 || [dict size $counts] != 2} {
      error "the top's DEF does not hold eight slices and one sensor"
    }
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    puts [format "die %.3f x %.3f um, %d instances, %d nets" [expr {double([$die dx]) / $dbu}] \
      [expr {double([$die dy]) / $dbu}] [llength [$block getInsts]] [llength [$block getNets]]]
  }
  timing {
    set level $::env(LEVEL)
    set mode $::env(MODE)
    define_corners slow
    read_cell_libs slow SS
    if {$level eq "methone_rre"} {
      read_liberty -corner slow [need $handoff/rre_slice_ss.lib]
      read_liberty -corner slow [need $handoff/droop_temp_sensor_ss.lib]
    }
    read_verilog [need $handoff/$level.v]
    link_design $level
    puts "$level.v: [llength [get_cells -hierarchical *]] instances, [llength [get_ports *]] ports"
    read_spef [need $handoff/$level.spef]
    check_annotation $level.spef
    # Outputs that a tie cell drives, through buffers only, are constants and have no arc in
    # the level's timing views.
    set constant 0
    foreach port [get_ports * -filter "direction==output"] {
      set net [get_nets -of_objects $port]
      for {set hop 0} {$hop < 20} {incr hop} {
        set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
        if {$driver eq ""} {
          break
        }
        set master [get_property [get_cells -of_objects $driver] ref_name]
        if {[string match TIE* $master]} {
          incr constant
          break
        }
        if {![string match BUF* $master]} {
          break
        }
        set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]]
      }
    }
    puts "$level.v: $constant outputs driven by a tie cell"
    read_mode_sdc $handoff/${level}_$mode.sdc
    set_propagated_clock [all_clocks]
    puts [format "%s, %s at SS: setup %.2f ps, hold %.2f ps (for information)" $level $mode \
      [worst_slack -max] [worst_slack -min]]
  }
  views {
    set probe [open $::env(LOG_DIR)/view_probe.v w]
    puts $probe "module view_probe ();\n  methone_rre u_top ();\n  rre_slice u_slice ();\nendmodule"
    close $probe
    read_cell_lefs
    foreach level {methone_rre rre_slice} {
      read_lef [need $handoff/$level.lef]
    }
    define_corners ss tt ff
    foreach view {ss tt ff} {
      foreach level {methone_rre rre_slice droop_temp_sensor} {
        read_liberty -corner $view [need $handoff/${level}_$view.lib]
      }
    }
    read_verilog $::env(LOG_DIR)/view_probe.v
    link_design view_probe
    foreach level {methone_rre rre_slice} {
      foreach view {ss tt ff} {
        set cell [get_lib_cells ${level}_$view/$level]
        if {$cell eq ""} {
          error "${level}_$view.lib has no cell $level"
        }
        set pins [llength [get_lib_pins ${level}_$view/$level/*]]
        puts "${level}_$view.lib: cell $level, $pins pins"
      }
    }
    foreach {instance} {u_top u_slice} {
      set outputs [get_pins $instance/* -filter "direction==output"]
      set untimed 0
      foreach pin $outputs {
        if {[llength [get_timing_edges -to $pin]] == 0} {
          incr untimed
        }
      }
      puts "$instance: [llength [get_pins $instance/*]] pins bound, $untimed of\
        [llength $outputs] outputs without a timing arc"
    }
    # Each level's Liberty pins are its abstract's pins less the supplies.
    foreach level {methone_rre rre_slice} {
      set lef_pins {}
      set supplies {}
      foreach mterm [[[ord::get_db] findMaster $level] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          lappend supplies [$mterm getName]
        } else {
          lappend lef_pins [$mterm getName]
        }
      }
      set lib_pins {}
      foreach pin [get_lib_pins ${level}_ss/$level/*] {
        lappend lib_pins [get_property $pin name]
      }
      set lef_only [struct_diff $lef_pins $lib_pins]
      set lib_only [struct_diff $lib_pins $lef_pins]
      if {[llength $lef_only] || [llength $lib_only]} {
        error "$level: pins only in the LEF [lrange $lef_only 0 4], only in the Liberty [lrange $lib_only 0 4]"
      }
      puts "$level: [llength $lib_pins] signal pins in both the LEF and the Liberty, supplies $supplies"
    }
  }
  default {
    error "unknown STEP $step"
  }
}
puts "read back $step[expr {$step eq "timing" ? " $::env(LEVEL) $::env(MODE)" : ""}]"
