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

# Copy the mode's constraints without their driving cells
# write_timing_model adds the delay of the clk port's driving cell to every arc (about 20 ps at
# SS), and the top level brings its own drivers. OpenSTA has no command that removes a driving
# cell, and set_drive does not override one, so the model reads a copy of the mode's SDC, made
# here in the work folder, from which the set_driving_cell lines are dropped.
set file [open $mode_sdc r]
set lines [split [read $file] \n]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "handoff: $mode_sdc has no set_driving_cell line to drop"
}
set copy $work/func_without_drivers_$corner.sdc
set file [open $copy w]
puts $file [join $kept \n]
close $file
puts "handoff: dropped [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines into $copy"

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
publish $raw $out/${design}_$corner.lib block [list \
  "write_timing_model at the $corner corner ($nominal(voltage) V, $nominal(temperature) C) with $parasitics" \
  "and $mode_sdc without its driving cells, clocks propagated" \
  "Arcs through the SRAMs rest on their typical-only views and are estimates."]
