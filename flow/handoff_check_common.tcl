# Hand-off check helpers

set design $::env(DESIGN_NAME)
set from [file normalize $::env(HANDOFF_FROM)]
set views [file normalize $::env(HANDOFF_DIR)]
set check [file normalize $::env(HANDOFF_CHECK)]
set bad [expr {[info exists ::env(HANDOFF_BAD)] && $::env(HANDOFF_BAD) eq "1"}]
set database $from/6_final.odb
set parasitics $views/$design.spef
set faults {}
set planted {}
file mkdir $check

# Check an input
proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "handoff check: $path is missing or empty"
  }
}

# Record a mismatch under the name of the check that found it
proc fault {item text} {
  global faults
  lappend faults [list $item $text]
  puts "FAIL $item: $text"
}

# Record a fault planted by the bad run, with the name that its failure must give
proc plant {item text {mark ""}} {
  global planted
  lappend planted [list $item $mark]
  puts "handoff check --bad: planted in $item: $text"
}

# End the session: a good run fails on any fault, a bad run on any planted fault left unseen
proc finish {label} {
  global faults planted bad
  set seen [lsort -unique [lmap entry $faults { lindex $entry 0 }]]
  if {!$bad} {
    if {[llength $faults]} {
      error "handoff check: $label failed [llength $faults] times in [join $seen {, }]"
    }
    puts "handoff check: $label passed"
    return
  }
  set missed {}
  foreach entry $planted {
    lassign $entry item mark
    set found 0
    foreach fault $faults {
      if {[lindex $fault 0] eq $item && ($mark eq "" || [string first $mark [lindex $fault 1]] >= 0)} {
        set found 1
      }
    }
    if {!$found} { lappend missed [string trim "$item $mark"] }
  }
  if {![llength $planted]} {
    error "handoff check --bad: $label planted no fault"
  }
  if {[llength $missed]} {
    error "handoff check --bad: $label did not fail in [join $missed {, }]"
  }
  puts "handoff check --bad: $label failed as expected in [join $seen {, }]"
}

# Choose the Liberty of one corner
# The SRAM views are typical only and stand in every list.
proc corner_libraries {corner} {
  switch -- $corner {
    SS { return $::env(SLOW_LIB_FILES) }
    TT { return [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
    FF { return $::env(FAST_LIB_FILES) }
  }
  error "handoff check: corner '$corner' is not SS, TT or FF"
}

# Read the Liberty of one corner alone
# One corner per session, because with several corners loaded a cell whose arcs differ between
# the libraries takes the first corner's delays at the others, which hides hold misses at FF.
proc read_corner {corner} {
  source $::env(PLATFORM_TCL)
  set libraries [corner_libraries $corner]
  puts "handoff check: reading [llength $libraries] Liberty files for $corner"
  foreach library $libraries {
    need_file $library
    read_liberty $library
  }
}

# Read a tab-separated file into a list of rows, skipping comment lines
proc read_rows {path} {
  need_file $path
  set file [open $path r]
  set rows {}
  while {[gets $file line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend rows [split $line \t]
  }
  close $file
  return $rows
}

# Write rows as a tab-separated file
proc write_rows {path rows} {
  set file [open $path.part w]
  foreach row $rows {
    puts $file [join $row \t]
  }
  close $file
  file rename -force $path.part $path
}

# Write the constraints under which the block and its model are compared
# Only the clock, the port loads and the held inputs are kept from the mode's hand-off SDC. Every
# port delay is 0 against clk, with no uncertainty and no derate, so that a port's slack gives its
# setup, hold or clock-to-output time at the pin.
proc write_port_sdc {mode_sdc target} {
  need_file $mode_sdc
  set file [open $mode_sdc r]
  set kept {}
  set clocks 0
  while {[gets $file line] >= 0} {
    if {[regexp {^create_clock } $line]} {
      incr clocks
      lappend kept $line
    } elseif {[regexp {^(set_load|set_case_analysis) } $line]} {
      lappend kept $line
    }
  }
  close $file
  if {$clocks != 1} {
    error "handoff check: $mode_sdc defines $clocks clocks, not one"
  }
  lappend kept "set_input_delay 0 -clock \[get_clocks *\] \[all_inputs -no_clocks\]"
  lappend kept "set_output_delay 0 -clock \[get_clocks *\] \[all_outputs\]"
  set file [open $target w]
  puts $file [join $kept \n]
  close $file
}

# Measure every port under the port constraints
# An input gives its setup time (period less setup slack) and hold time (less hold slack), an
# output its latest and earliest clock-to-output time. A port without a timed path gives "-".
# Port slacks are read from the timing graph, because a path search from every input port would
# take hours on the routed block.
proc measure_ports {} {
  set period [get_property [lindex [all_clocks] 0] period]
  set rows {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set direction [get_property $port direction]
    set values {}
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      # An input without a timed path reads a slack of 0, so a 0 is confirmed by a path search
      if {$slack == 0 && ![llength [find_timing_paths -from $port -path_delay $side]]} {
        set slack ""
      }
      if {$slack eq "" || abs($slack) > 1e20} {
        lappend values -
      } elseif {$direction eq "input"} {
        lappend values [format %.2f [expr {$side eq "max" ? $period - $slack : -$slack}]]
      } else {
        lappend values [format %.2f [expr {$side eq "max" ? $period - $slack : $slack}]]
      }
    }
    lappend rows [list [get_full_name $port] $direction {*}$values]
  }
  return [lsort -dictionary -index 0 $rows]
}
