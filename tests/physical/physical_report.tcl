# Clock and physical report

set work $::env(PHYSICAL_WORK)
set database $::env(PHYSICAL_DB)
set spef $::env(PHYSICAL_SPEF)
set bad $::env(PHYSICAL_BAD)
set here [file dirname [info script]]

set figures {insertion_delay flop_skew port_register_window sram_clock_lead hold_buffer_area slvt_share utilization}
set results {}
set sections {}

# Record one figure as pass, miss, or error when it could not be measured
proc record {figure status summary} {
  global results
  if {[dict exists $results $figure]} {
    error "$figure recorded twice"
  }
  dict set results $figure [list $status $summary]
  puts "physical: $figure: $status, $summary"
}

# Add a titled block of lines to the report
proc section {title lines} {
  global sections
  lappend sections $title $lines
}

# Format rows as a text table with a rule under the header
proc table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set lines {}
  foreach row [linsert $rows 0 $header] {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
    if {[llength $lines] == 1} {
      set rule {}
      foreach width $widths {
        lappend rule [string repeat - $width]
      }
      lappend lines [join $rule "  "]
    }
  }
  return $lines
}

# Read the Liberty of both corners as the flow does
define_corners slow fast
foreach corner {slow fast} {
  set files $::env([string toupper $corner]_LIB_FILES)
  puts "physical: reading [llength $files] Liberty files for the $corner corner"
  foreach file $files {
    read_liberty -corner $corner $file
  }
}

# Open the database
puts "physical: reading $database"
read_db $database
set block [ord::get_db_block]

# Plant the faults of the bad run
if {$bad} {
  puts "physical: planting the faults"
  source $here/plant_faults.tcl
}

# Read or estimate the parasitics
if {$spef ne ""} {
  foreach corner {slow fast} {
    puts "physical: reading $spef for the $corner corner"
    read_spef -corner $corner $spef
  }
  set parasitics "extracted, $spef at both corners"
} else {
  # Clock nets route on M5 to M7, so their wires are estimated on M5 as in the flow.
  puts "physical: no SPEF given, estimating parasitics from the placement"
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from the placement (estimate_parasitics -placement), no SPEF given"
}

# Read the function-mode constraints with the tree built
puts "physical: reading constraints/func.sdc"
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Measure the figures
foreach script {cell_report.tcl clock_report.tcl} {
  if {[catch {source $here/$script} message]} {
    puts "physical: $script stopped: $message"
    foreach figure $figures {
      if {![dict exists $results $figure]} {
        record $figure error "not measured, $script stopped: $message"
      }
    }
  }
}

# Write the results
set rows {}
set file [open $work/results.tsv w]
foreach figure $figures {
  if {![dict exists $results $figure]} {
    record $figure error "not measured"
  }
  lassign [dict get $results $figure] status summary
  puts $file "$figure\t$status\t$summary"
  lappend rows [list [expr {$status eq "pass" ? "PASS" : "FAIL"}] $figure $summary]
}
close $file

# Write the report
set file [open $work/report.txt w]
puts $file "Duffel-MLAG clock and physical report"
puts $file ""
puts $file "database:    $database"
puts $file "parasitics:  $parasitics"
puts $file "constraints: constraints/func.sdc, read after set ::clock_tree_built 1, clocks propagated"
puts $file "arrivals:    rising edge of core_clk from the clk port with the SDC's OCV derates, in ps: insertion delay"
puts $file "             from late arrivals, skew and port-register window from late against early arrivals"
puts $file "             less the common-path pessimism, register mean and SRAM lead midway between early and late"
if {$bad} {
  puts $file "faults:      planted in this session, see below"
}
puts $file ""
foreach line [table {result figure measured} $rows] {
  puts $file $line
}
foreach {title lines} $sections {
  puts $file ""
  puts $file $title
  puts $file [string repeat = [string length $title]]
  foreach line $lines {
    puts $file $line
  }
}
close $file
puts "physical: wrote $work/report.txt"
