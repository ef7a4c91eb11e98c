# Placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]

# Size and utilization
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $report [format "cells %d, cell area %.1f um2, macro area %.1f um2, utilization %.2f%%" \
  $cell_count $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Setup at the slow corner, with the derates and uncertainty of the SDC
puts $report [format "slow corner: WNS %.1f ps, TNS %.1f ps" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
close $report
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  >> $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -format end -digits 1 \
  >> $::env(REPORTS_DIR)/3_place_timing.rpt

puts [exec head -3 $::env(REPORTS_DIR)/3_place_timing.rpt]
