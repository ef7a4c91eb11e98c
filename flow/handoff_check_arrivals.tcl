# Port-register arrivals against a fresh clock report

source [file dirname [info script]]/handoff_check_common.tcl
set delivered $views/${design}_port_arrivals.tsv
set fresh $check/physical/run/port_register_arrivals.tsv
set results $check/physical/run/results.tsv
need_file $delivered
need_file $fresh

# Check that the fresh report measured the window
set measured 0
foreach row [read_rows $results] {
  if {[lindex $row 0] eq "port_register_window" && [lindex $row 1] in {pass miss}} {
    set measured 1
    puts "handoff check: fresh clock report, port-register window [lindex $row 1]: [lindex $row 2]"
  }
}
if {!$measured} {
  error "handoff check: $results has no measured port-register window"
}

# Plant an edited copy in the bad run
# The first register arrives 5 ps later at the slow corner and the last row is lost.
if {$bad} {
  set rows [read_rows $delivered]
  set header [lindex $rows 0]
  set column [lsearch $header arrival_slow_ps]
  set first [lindex $rows 1]
  lset first $column [format %.1f [expr {[lindex $first $column] + 5.0}]]
  set rows [lreplace [lrange $rows 0 end-1] 1 1 $first]
  set delivered $check/${design}_port_arrivals_bad.tsv
  write_rows $delivered $rows
  plant arrivals "$delivered, [lindex $first 0] 5 ps later at slow and the last row removed"
}

# Compare the two files row by row
# Both print the arrivals to 0.1 ps from the same measurement, so they must agree to within half
# of that.
set tolerance 0.05
set old [read_rows $delivered]
set new [read_rows $fresh]
if {[lindex $old 0] ne [lindex $new 0]} {
  fault arrivals "the columns differ: [join [lindex $old 0] { }] against [join [lindex $new 0] { }]"
}
set header [lindex $new 0]
set numeric [lsearch -all -regexp $header {_ps$}]
set fresh_rows {}
foreach row [lrange $new 1 end] {
  dict set fresh_rows "[lindex $row 0] [lindex $row 1]" $row
}
set largest 0.0
set compared 0
foreach row [lrange $old 1 end] {
  set key "[lindex $row 0] [lindex $row 1]"
  if {![dict exists $fresh_rows $key]} {
    fault arrivals "$key is not in the fresh report"
    continue
  }
  set other [dict get $fresh_rows $key]
  dict unset fresh_rows $key
  incr compared
  if {[lindex $row 2] ne [lindex $other 2]} {
    fault arrivals "$key is on the [lindex $row 2] edge, in the fresh report on the [lindex $other 2] edge"
  }
  foreach index $numeric {
    set difference [expr {abs([lindex $row $index] - [lindex $other $index])}]
    set largest [expr {max($largest, $difference)}]
    if {$difference > $tolerance} {
      fault arrivals "$key [lindex $header $index] is [lindex $row $index], in the fresh report [lindex $other $index]"
    }
  }
}
foreach key [dict keys $fresh_rows] {
  fault arrivals "$key of the fresh report is not delivered"
}
puts [format "handoff check: %d register and port rows compared, largest difference %.2f ps, tolerance %.2f ps" \
  $compared $largest $tolerance]
finish "the port-register arrivals"
if {!$bad} {
  write_rows $check/arrivals.tsv [list [list rows $compared] [list largest_difference_ps [format %.2f $largest]]]
}
