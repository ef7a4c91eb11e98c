# Hand-off timing model of one corner

source [file dirname [info script]]/handoff_common.tcl
need_file $database
need_file $parasitics
set corner $::env(HANDOFF_CORNER)
set mode_sdc constraints/func.sdc

# Choose the corner's Liberty
# Only one corner is loaded, because with several the fast model takes the slow corner's clock to
# output. The SRAM views are typical only and stand in every list.
switch -- $corner {
  SS { set libraries $::env(SLOW_LIB_FILES) }
  TT { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  FF { set libraries $::env(FAST_LIB_FILES) }
  default { error "handoff: HANDOFF_CORNER is '$corner', not SS, TT or FF" }
}
source $::env(PLATFORM_TCL)
puts "handoff: reading [llength $libraries] Liberty files for $corner"
foreach library $libraries {
  read_liberty $library
}

# Open the database with its parasitics
puts "handoff: reading $database and $parasitics"
read_db $database
read_spef $parasitics

# Copy the mode's constraints without their driving cells and derates
# write_timing_model adds the delay of the clk port's driving cell to every arc (about 20 ps at
# SS), and the top level brings its own drivers. OpenSTA has no command that removes a driving
# cell, and set_drive does not override one, so the model reads a copy of the mode's SDC, made
# here in the work folder, from which the set_driving_cell lines are dropped. The derates go
# too, because the output arcs are set below from the arrivals of this session.
set file [open $mode_sdc r]
set lines [split [read $file] \n]
close $file
set drivers [llength [lsearch -all -regexp $lines {^\s*set_driving_cell\s}]]
set derates [llength [lsearch -all -regexp $lines {^\s*set_timing_derate\s}]]
if {!$drivers} {
  error "handoff: $mode_sdc has no set_driving_cell line to drop"
}
set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_timing_derate)\s}]
set copy $work/func_without_drivers_$corner.sdc
set file [open $copy w]
puts $file [join $kept \n]
close $file
puts "handoff: dropped $drivers set_driving_cell and $derates set_timing_derate lines into $copy"

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the model
set raw $work/${design}_$corner.lib
file delete $raw
puts "handoff: writing the $corner timing model"
write_timing_model -library_name ${design}_$corner -cell_name $design $raw
need_file $raw

# Measure the block's own output times at the loads of the constraints
# write_timing_model takes each output's latest arrival, which already includes the port's
# set_load, and then adds the driver's delay into the top level's load again, so its output
# tables are late by the delay of that load (27 ps for 10 fF at SS). It writes no early arc at
# all. Its tables are therefore moved, per output and edge, to the latest and the earliest
# arrival of this session, at the port's set_load plus the model pin's own capacitance.
set times {}
foreach port [all_outputs] {
  set pin [sta::get_port_pin $port]
  set entry [list load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
  foreach side {max min} {
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_${side}_$edge]
      if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
        lappend entry $side,$edge $arrival
      }
    }
  }
  dict set times [get_full_name $port] $entry
}
puts "handoff: measured the arrivals of [dict size $times] outputs"

# Interpolate a one-dimensional table, and extrapolate beyond its ends as OpenSTA does
proc table_value {index values x} {
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($x - $x0) / ($x1 - $x0) * ($y1 - $y0)}]
}

# Write a copy of the raw model whose output tables give the block's own times on one side
proc write_anchored {raw target library side} {
  global times
  set file [open $raw r]
  set lines [split [read $file] \n]
  close $file
  set pin ""
  set table ""
  set moved {}
  set result {}
  foreach line $lines {
    if {[regexp {^(\s*library\s*\()[^)]*(\).*)$} $line -> head tail]} {
      set line "$head$library$tail"
    } elseif {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> group name]} {
      set pin [expr {$group eq "pin" && [dict exists $times $name] ? $name : ""}]
      set capacitance ""
      set type ""
    } elseif {$pin ne "" && $capacitance eq "" && [regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)} $line -> value]} {
      set capacitance $value
    } elseif {$pin ne "" && [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      if {$type ne "rising_edge"} {
        error "handoff: output $pin has a $type arc, which the model cannot move"
      }
    } elseif {$pin ne "" && [regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> kind]} {
      set table [expr {$kind in {cell_rise cell_fall} ? [string range $kind 5 end] : ""}]
    } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> numbers]} {
      set index [lmap value [split $numbers ,] { string trim $value }]
    } elseif {$table ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
      set values [lmap value [split $numbers ,] { string trim $value }]
      set entry [dict get $times $pin]
      if {![dict exists $entry $side,$table]} {
        error "handoff: output $pin has a $table arc but no $side arrival"
      }
      set load [expr {[dict get $entry load] + $capacitance}]
      set shift [expr {[dict get $entry $side,$table] - [table_value $index $values $load]}]
      set line $head[join [lmap value $values { format %.5f [expr {$value + $shift}] }] ,]$tail
      lappend moved $shift
      set table ""
    }
    lappend result $line
  }
  if {![llength $moved]} {
    error "handoff: $raw has no output table to move"
  }
  set file [open $target w]
  puts -nonewline $file [join $result \n]
  close $file
  set range [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$moved] [tcl::mathfunc::max {*}$moved]]
  puts "handoff: $target has [llength $moved] output tables moved by $range"
  return [list [llength $moved] $range]
}

# Write the late and the early model
set late $work/${design}_${corner}_late.lib
set early $work/${design}_${corner}_early.lib
lassign [write_anchored $raw $late ${design}_$corner max] late_tables late_range
lassign [write_anchored $raw $early ${design}_${corner}_early min] early_tables early_range

# Count the arcs of every port
set file [open $raw r]
set arcs {}
set pin ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    dict set arcs $pin {}
  } elseif {$pin ne "" && [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    dict set arcs $pin $type 1
  } elseif {[regexp {^\s*nom_(voltage|temperature)\s*:\s*([-0-9.]+)} $line -> name value]} {
    set nominal($name) $value
  }
}
close $file

# Check that every timed port has its arcs
# An input needs a setup and a hold check against clk and an output a clock-to-output arc. A port
# without a timed path in the mode (one that reaches no register, is tied, or is held constant)
# has none and is only listed.
set faults {}
set untimed {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {![dict exists $arcs $name]} {
    lappend faults "port $name is not in the model"
    continue
  }
  set types [dict keys [dict get $arcs $name]]
  if {$name eq "clk"} {
    set needed {min_clock_tree_path max_clock_tree_path}
  } elseif {$direction eq "input"} {
    set needed {setup_rising hold_rising}
  } else {
    set needed {rising_edge}
  }
  set missing {}
  foreach type $needed {
    if {$type ni $types} { lappend missing $type }
  }
  if {![llength $missing]} continue
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  if {$name ne "clk" && ![llength [find_timing_paths $side $port -path_delay min_max]]} {
    lappend untimed $name
  } else {
    lappend faults "port $name has no [join $missing {, }] arc"
  }
}
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] { puts "handoff: $corner model: $fault" }
  error "handoff: the $corner model misses arcs on [llength $faults] ports"
}
if {![info exists nominal(voltage)] || ![info exists nominal(temperature)]} {
  error "handoff: the $corner model states no nominal voltage or temperature"
}
puts "handoff: $corner model at $nominal(voltage) V, $nominal(temperature) C, [dict size $arcs] pins,\
  [llength $untimed] without a timed path or arcs: [join $untimed {, }]"

set file [open $work/${design}_$corner.lib.tsv w]
puts $file "voltage\t$nominal(voltage)"
puts $file "temperature\t$nominal(temperature)"
puts $file "untimed\t[join $untimed { }]"
close $file
publish $late $out/${design}_$corner.lib block [list \
  "write_timing_model at the $corner corner ($nominal(voltage) V, $nominal(temperature) C) with $parasitics" \
  "and $mode_sdc without its driving cells and derates, clocks propagated" \
  "Latest times: $late_tables output tables moved by $late_range to the block's latest arrivals" \
  "Read with read_liberty -max, and ${design}_${corner}_early.lib with -min." \
  "Arcs through the SRAMs rest on their typical-only views and are estimates."]
publish $early $out/${design}_${corner}_early.lib block [list \
  "write_timing_model at the $corner corner ($nominal(voltage) V, $nominal(temperature) C) with $parasitics" \
  "and $mode_sdc without its driving cells and derates, clocks propagated" \
  "Earliest times: $early_tables output tables moved by $early_range to the block's earliest arrivals" \
  "Read with read_liberty -min, and ${design}_$corner.lib with -max." \
  "Arcs through the SRAMs rest on their typical-only views and are estimates."]
