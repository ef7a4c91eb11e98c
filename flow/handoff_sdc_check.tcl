# Hand-off constraints read back on the hand-off netlist

source [file dirname [info script]]/handoff_common.tcl
set mode $::env(HANDOFF_MODE)
set raw $work/${design}_$mode.sdc
set netlist $out/$design.v
foreach path [list $raw $netlist $parasitics $work/${design}_$mode.slack.tsv $work/netlist_counts.tsv] {
  need_file $path
}

# Run a command and fail on any warning or error that it reports
proc quietly {label args} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $args} message]
  set report [utl::redirectStringEnd]
  if {$report ne ""} { puts -nonewline $report }
  if {$failed} {
    error "handoff: $label stopped: $message"
  }
  set count [regexp -all -line {^\[(WARNING|ERROR)|^(Warning|Error):} $report]
  if {$count} {
    error "handoff: $label reported $count warnings or errors"
  }
  puts "handoff: $label without warnings"
}

# Read both corners and the views as the integration does
define_corners slow fast
source $::env(PLATFORM_TCL)
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
puts "handoff: reading $netlist"
quietly "read_verilog $netlist" read_verilog $netlist
quietly "link_design $design" link_design $design

# Compare the netlist with the database it came from
set file [open $work/netlist_counts.tsv r]
set expected [dict create {*}[regexp -all -inline {\S+} [read $file]]]
close $file
set instances [llength [get_cells *]]
set ports [llength [get_ports *]]
if {$instances != [dict get $expected instances] || $ports != [dict get $expected ports]} {
  error "handoff: the netlist has $instances instances and $ports ports, the database\
    [dict get $expected instances] and [dict get $expected ports]"
}
puts "handoff: netlist linked, $instances instances and $ports ports as in the database"

foreach corner {slow fast} {
  quietly "read_spef -corner $corner" read_spef -corner $corner $parasitics
}
quietly "read_sdc $raw" read_sdc $raw

# Compare the worst slacks with the session that wrote the constraints
set file [open $work/${design}_$mode.slack.tsv r]
set faults 0
while {[gets $file line] >= 0} {
  lassign [split $line \t] corner side written
  set slack [worst_slack -corner $corner -$side]
  puts [format "handoff: %s, %s corner, worst %s slack %.2f ps, %.2f ps when written" \
    $mode $corner $side $slack $written]
  if {abs($slack - $written) > 0.05} {
    incr faults
  }
}
close $file
if {$faults} {
  error "handoff: $faults worst slacks differ from the mode's own constraints"
}

publish $raw $out/${design}_$mode.sdc hash [list \
  "write_sdc of constraints/$mode.sdc on the routed design with [file tail $parasitics], clocks propagated" \
  "Port delays count from the clock arrival at their -reference_pin register, the one" \
  "nearest the mean arrival over all registers at both corners." \
  "Read back without warnings on [file tail $netlist] with the same worst slacks."] \
  "written by [file dirname [info script]]/handoff_sdc.tcl, read back by [info script]"
