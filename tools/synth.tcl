# ARGUMENTS
set words [lassign $argv top out constraints]
set parameters {}
set boxes {}
set macro_libs {}
set sources {}
while {[llength $words]} {
  set words [lassign $words word]
  switch -- $word {
    -parameter {
      set words [lassign $words value]
      lappend parameters $value
    }
    -blackbox {
      set words [lassign $words value]
      lappend boxes $value
    }
    -lib {
      set words [lassign $words value]
      lappend macro_libs $value
    }
    default {
      lappend sources $word
    }
  }
}
if {$top eq "" || $out eq "" || ![llength $sources]} {
  error "usage: gatesyn tools/synth.tcl TOP OUT_DIR SDC \[options\] FILES..."
}

# LIBRARIES
# The slow corner only. LVT is read first, so that it sets the units and gives every flip-flop,
# since only its sequential library is read. RVT and SLVT add combinational twins.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach flavour {LVT RVT SLVT} {
  foreach family {INVBUF SIMPLE AO OA} {
    set found [glob $lib_dir/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib.gz]
    if {[llength $found] != 1} {
      error "expected one $family $flavour library at SS, found: $found"
    }
    read_liberty $found
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

# The platform's bars, and DFFHQx4, which has no scan twin. Scan flops are swapped in by layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}

# SETTINGS
set_thread_count 4
set_flatten_separator /

# Registers keep their names and polarity, so that sign-off can pair them with the RTL's.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set read [list read_rtl -top $top]
foreach parameter $parameters {
  lappend read -parameter $parameter
}
foreach box $boxes {
  lappend read -blackbox $box
}
{*}$read {*}$sources
link_design

# The wrapper's clock gates stay, also those that the logic holds open.
set gates [get_cells -quiet -hierarchical *u_icg]
puts "instantiated clock gates: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

# CONSTRAINTS
set sdc_mode func
read_sdc -read_dir /opt/signoff $constraints
if {![llength [all_clocks]]} {
  error "$constraints defined no clock"
}

# SYNTHESIS
file mkdir $out
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
write_netlist $out/synth.v

# CELL COUNTS
set counts [dict create synth_cells 0 logic_cells 0 flops 0 latches 0 clock_gates 0 buffers 0 ties 0 macros 0 slvt_cells 0]
set standard 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts synth_cells
  if {![string match *_ASAP7_75t_* $master]} {
    dict incr counts macros
    dict incr counts logic_cells
    continue
  }
  incr standard
  if {[string match *_ASAP7_75t_SL $master]} {
    dict incr counts slvt_cells
  }
  switch -glob -- $master {
    BUF* { dict incr counts buffers; continue }
    TIE* { dict incr counts ties; continue }
    DFF* - SDF* { dict incr counts flops }
    DHL* - DLL* { dict incr counts latches }
    ICG* { dict incr counts clock_gates }
  }
  dict incr counts logic_cells
}
dict set counts slvt_share_pct [format %.1f [expr {$standard ? 100.0 * [dict get $counts slvt_cells] / $standard : 0}]]
dict set counts parameters [expr {[llength $parameters] ? [join $parameters ,] : "default"}]
set channel [open $out/counts.txt w]
dict for {name value} $counts {
  puts $channel "$name $value"
}
close $channel
puts [string trimright [join [lmap {name value} $counts {list $name $value}] \n]]
