# Hand-off check summary

source [file dirname [info script]]/handoff_check_common.tcl
set record $::env(HANDOFF_RECORD)
set corners {SS TT FF}
set modes {func shift}
set lines {}

# Collect the slacks of every mode and corner
lappend lines "Mode constraints on the hand-off netlist and SPEF, one session per mode and corner (ps)" ""
lappend lines [format "%-6s %-7s %-11s %10s %10s %10s" mode corner slack hand-off sign-off difference]
set worst {max "" min ""}
foreach mode $modes {
  foreach corner $corners {
    if {![file isfile $check/sdc_${mode}_$corner.tsv]} {
      fault sessions "$mode at $corner failed, see logs/sdc_${mode}_$corner.log"
      continue
    }
    foreach row [read_rows $check/sdc_${mode}_$corner.tsv] {
      lassign $row row_mode row_corner key value signed difference
      lappend lines [format "%-6s %-7s %-11s %10s %10s %10s" $row_mode $row_corner $key $value $signed $difference]
      set side [lindex [split $key _] 0]
      if {[dict get $worst $side] eq "" || $value < [dict get $worst $side]} {
        dict set worst $side $value
      }
    }
  }
}

# Compare the worst of all with the recorded sign-off figures
# The record gives ns to 1 fs. The tolerance of the sessions applies.
set recorded {}
foreach row [read_rows $record] {
  lassign [split [join $row ,] ,] name figure value
  dict set recorded $figure $value
}
lappend lines ""
foreach {side figure} {max setup_slack_ns min hold_slack_ns} {
  if {![dict exists $recorded $figure]} {
    error "handoff check: $record has no $figure"
  }
  set signed [expr {[dict get $recorded $figure] * 1000.0}]
  set value [dict get $worst $side]
  if {$value eq ""} {
    fault record "no session gave a $side slack"
    continue
  }
  lappend lines [format "Worst %s slack of all sessions %.3f ps, %s in %s %.3f ps." $side $value $figure \
    [file tail $record] $signed]
  if {abs($value - $signed) > 1.5} {
    fault record [format "the worst %s slack %.3f ps differs from %s %.3f ps in %s" $side $value $figure $signed $record]
  }
}

# Collect the largest difference between each model and the routed block
lappend lines "" "Timing models against the routed block at the port constraints (ps)" ""
lappend lines [format "%-7s %-9s %6s %12s  %s" corner kind arcs "worst diff" port]
foreach corner $corners {
  set largest {}
  if {![file isfile $check/model_$corner.tsv]} {
    fault sessions "the $corner model failed, see logs/model_$corner.log and model_$corner.txt"
    lappend lines "$corner   failed, see model_$corner.txt"
    continue
  }
  foreach row [read_rows $check/model_$corner.tsv] {
    lassign $row port kind own arc difference
    dict incr counts "$corner $kind"
    if {![dict exists $largest $kind] || abs($difference) > abs([lindex [dict get $largest $kind] 0])} {
      dict set largest $kind [list $difference $port]
    }
  }
  dict for {kind entry} $largest {
    lappend lines [format "%-7s %-9s %6d %12s  %s" $corner $kind [dict get $counts "$corner $kind"] {*}$entry]
  }
}

# Add the arrivals and the bad runs
if {[file isfile $check/arrivals.tsv]} {
  set arrivals [dict create {*}[concat {*}[read_rows $check/arrivals.tsv]]]
  lappend lines "" "Port-register arrivals: [dict get $arrivals rows] rows agree with a fresh tests/physical run,\
    largest difference [dict get $arrivals largest_difference_ps] ps."
} else {
  fault sessions "the arrivals differ, see logs/arrivals.log"
}
lappend lines "" "Bad runs:"
foreach log [lsort [glob -nocomplain $check/logs/*_bad.log]] {
  set file [open $log r]
  set text [read $file]
  close $file
  if {![regexp -line {^handoff check --bad: (.* failed as expected .*)$} $text -> line]} {
    fault bad "[file tail $log] does not show the expected failure"
    continue
  }
  lappend lines "  [file rootname [file tail $log]]: $line"
}
if {[llength [glob -nocomplain $check/logs/*_bad.log]] != 3} {
  fault bad "[llength [glob -nocomplain $check/logs/*_bad.log]] bad runs instead of 3"
}

set file [open $check/summary.txt.part w]
puts $file "Hand-off check of $views"
puts $file "from $database"
puts $file ""
puts $file [join $lines \n]
close $file
file rename -force $check/summary.txt.part $check/summary.txt
foreach line $lines { puts $line }
finish "the summary"
