# STAGE AND VIEWS
# The placed top is timed on placement estimates, and the routed top as the flow's routed stages
# open it: both corners, the extracted SPEF and no setup from the scan enables. SLICE_LIB names
# the slice view, so the make file chooses between the slice's own view and its budget view.
set stage $::env(STAGE)
set out_dir $::env(OUT_DIR)
set path_count $::env(PATH_COUNT)
set ::sdc_mode $::env(MODE)
file mkdir $out_dir
source flow/common/stage.tcl

switch $stage {
  place {
    open_stage place
    estimate_parasitics -placement
  }
  final {
    source flow/methone_rre/corners.tcl
    open_stage final
    leave_scan_enable_setup
    read_corner_spef $build_dir/final/final.spef
  }
  default {
    error "no measurement set up for stage $stage"
  }
}

# Setup is judged at the slow corner. The Liberty script leaves its own loop variable named corner
# behind, so the name here differs.
set timing_corner slow
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set slices [get_cells u_slice_*]
if {[llength $slices] != 8} {
  error "expected eight slice instances in the $stage database, found [llength $slices]"
}

proc unescape {name} {
  string map {\\ {}} $name
}

proc microns {value} {
  format %.3f [expr {$value / $::dbu}]
}

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [$pin instance]
  if {[string match u_slice_* [get_full_name $cell]]} {
    return slice
  }
  if {[get_property $cell is_macro]} {
    return macro
  }
  return cell
}

proc path_ends {args} {
  find_timing_paths -path_delay max -corner $::timing_corner -group_path_count 10000000 -endpoint_path_count 1 {*}$args
}

# WORST PATHS
report_checks -path_delay max -corner $timing_corner -group_path_count $path_count -endpoint_path_count 1 \
  -format json > $out_dir/worst_paths.json

# EVERY ENDPOINT
set stream [open $out_dir/endpoints.tsv w]
puts $stream "slack_ps\tstart\tstart_kind\tend\tend_kind"
set ends 0
foreach path_end [path_ends] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  puts $stream [format "%.3f\t%s\t%s\t%s\t%s" [get_property $path_end slack] \
    [get_full_name $start] [pin_kind $start] [get_full_name $end] [pin_kind $end]]
  incr ends
}
close $stream
puts "endpoints $ends"

# SLICE CLOCK PINS
# The late clock at each slice pin and its slew, at which the view's insertion is read. An ideal
# clock has no slew.
set propagated [get_property [get_clocks clk] is_propagated]
set stream [open $out_dir/slice_clocks.tsv w]
puts $stream "pin\tlate_ps\tslew_ps"
foreach slice $slices {
  set pin [get_pins [get_full_name $slice]/clk]
  with_output_to_variable text [list report_arrival -scene $timing_corner -digits 4 $pin]
  if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]: $text"
  }
  set slew [expr {$propagated ? [get_property $pin slew_max] : 0.0}]
  puts $stream [format "%s\t%s\t%.3f" [get_full_name $pin] $late $slew]
}
close $stream

# BOUNDARY PATHS
# Every endpoint that a slice output reaches, with the arrival at that output, and every slice
# input.
set slice_inputs {}
set slice_outputs {}
foreach slice $slices {
  lappend slice_inputs {*}[get_pins -filter "direction == input" [get_full_name $slice]/*]
  lappend slice_outputs {*}[get_pins -filter "direction == output" [get_full_name $slice]/*]
}
set stream [open $out_dir/boundary.tsv w]
puts $stream "direction\tslack_ps\tslice_pin\tpin_arrival_ps\tstart\tstart_kind\tend\tend_kind"
foreach {direction option pins} [list out_of_slices -through $slice_outputs into_slices -to $slice_inputs] {
  set count 0
  foreach path_end [path_ends $option $pins] {
    set slice_pin ""
    foreach point [$path_end points] {
      set pin [$point pin]
      if {[pin_kind $pin] eq "slice"} {
        set slice_pin [get_full_name $pin]
        set arrival [expr {[$point arrival] * 1e12}]
        if {$direction eq "out_of_slices"} {
          break
        }
      }
    }
    if {$slice_pin eq ""} {
      error "a path $direction passes no slice pin: [get_full_name [get_property $path_end endpoint]]"
    }
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    puts $stream [format "%s\t%.3f\t%s\t%.3f\t%s\t%s\t%s\t%s" $direction [get_property $path_end slack] \
      $slice_pin $arrival [get_full_name $start] [pin_kind $start] [get_full_name $end] [pin_kind $end]]
    incr count
  }
  puts "$direction paths $count"
}
close $stream

# CELLS
# Fillers, taps and end caps are counted by master, the rest listed one a line.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set physical [dict create]
set stream [open $out_dir/cells.tsv w]
puts $stream "name\tmaster\ttype\tx_um\ty_um\tregister\toutput_net_type"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} {
    dict incr physical "$type [$master getName]"
    continue
  }
  set name [unescape [$inst getName]]
  set box [$inst getBBox]
  set net_type -
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net_type [[$iterm getNet] getSigType]
      break
    }
  }
  puts $stream [join [list $name [$master getName] $type \
    [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
    [dict exists $registers $name] $net_type] \t]
}
close $stream

set stream [open $out_dir/physical.tsv w]
puts $stream "type\tmaster\tcount"
dict for {key count} $physical {
  puts $stream "[join $key \t]\t$count"
}
close $stream

# CONNECTIVITY
# Each signal net with its driver and loads, as instance/pin, or the port's name.
set stream [open $out_dir/nets.tsv w]
puts $stream "net\tdriver\tloads"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set pin "[unescape [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver $pin
    } else {
      lappend loads $pin
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
    } else {
      lappend loads [$bterm getName]
    }
  }
  puts $stream "[unescape [$net getName]]\t$driver\t[join $loads { }]"
}
close $stream

# OUTLINE AND MACROS
set stream [open $out_dir/outline.tsv w]
puts $stream "kind\tname\tmaster\tx0_um\ty0_um\tx1_um\ty1_um"
set die [$block getDieArea]
puts $stream [join [list die methone_rre - [microns [$die xMin]] [microns [$die yMin]] \
  [microns [$die xMax]] [microns [$die yMax]]] \t]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $stream [join [list macro [unescape [$inst getName]] [$master getName] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] \t]
}
close $stream

# SUMMARY
set stream [open $out_dir/timing.txt w]
puts $stream "stage $stage"
puts $stream "mode $::sdc_mode"
puts $stream "corner $timing_corner"
puts $stream "clock [expr {$propagated ? "propagated" : "ideal"}]"
puts $stream "slice_view $::env(SLICE_LIB)"
puts $stream "period_ps [get_property [get_clocks clk] period]"
puts $stream [format "setup_wns_ps %.3f" [worst_slack -max -corner $timing_corner]]
puts $stream [format "setup_tns_ps %.3f" [total_negative_slack -max -corner $timing_corner]]
puts $stream "endpoints $ends"
close $stream
puts "measured $stage"
