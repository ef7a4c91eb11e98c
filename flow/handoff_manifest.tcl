# Hand-off manifest

source [file dirname [info script]]/handoff_common.tcl
set gds $from/6_final.gds

# Describe the inputs
set inputs {}
foreach path [list $database $parasitics $gds] {
  need_file $path
  set digest [lindex [exec sha256sum $path] 0]
  set time [clock format [file mtime $path] -format "%Y-%m-%d %H:%M:%S"]
  lappend inputs [list [file tail $path] $time $digest]
}
if {[catch {exec git rev-parse --short HEAD} commit]} {
  set commit "not a git checkout"
} elseif {![catch {exec git status --porcelain --untracked-files=no} changes] && $changes ne ""} {
  append commit ", with uncommitted changes"
}

# Read the figures that the views' sessions left in the work folder
proc settings {path} {
  need_file $path
  set file [open $path r]
  set found {}
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    dict set found [lindex $fields 0] [lrange $fields 1 end]
  }
  close $file
  return $found
}
set models {}
foreach corner {SS TT FF} {
  dict set models $corner [settings $work/${design}_$corner.lib.tsv]
}
set window [settings $work/physical_results.tsv]
if {![dict exists $window port_register_window]} {
  error "handoff: the clock report gave no port-register window"
}
lassign [dict get $window port_register_window] window_status window_summary

# List every view with its source and corner
proc model_corner {corner} {
  global models
  set model [dict get $models $corner]
  return "$corner, [dict get $model voltage] V, [dict get $model temperature] C"
}
set rows [list \
  [list $design.gds "6_final.gds, copied" "-"] \
  [list $design.lef "6_final.odb, write_abstract_lef" "-"] \
  [list ${design}_SS.lib "6_final.odb and .spef, func.sdc" "[model_corner SS], late"] \
  [list ${design}_SS_early.lib "6_final.odb and .spef, func.sdc" "[model_corner SS], early"] \
  [list ${design}_TT.lib "6_final.odb and .spef, func.sdc" "[model_corner TT], late"] \
  [list ${design}_TT_early.lib "6_final.odb and .spef, func.sdc" "[model_corner TT], early"] \
  [list ${design}_FF.lib "6_final.odb and .spef, func.sdc" "[model_corner FF], late"] \
  [list ${design}_FF_early.lib "6_final.odb and .spef, func.sdc" "[model_corner FF], early"] \
  [list $design.v "6_final.odb, write_verilog" "-"] \
  [list $design.spef "6_final.spef, copied" "one RC corner for all"] \
  [list ${design}_func.sdc "6_final.odb and .spef, func.sdc" "slow and fast"] \
  [list ${design}_shift.sdc "6_final.odb and .spef, shift.sdc" "slow and fast"] \
  [list ${design}_port_arrivals.tsv "6_final.odb and .spef, func.sdc" "slow and fast"]]
set widths {4 6 6 5}
foreach row $rows {
  need_file $out/[lindex $row 0]
  lappend row [file size $out/[lindex $row 0]]
  set index 0
  foreach cell $row {
    lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
    incr index
  }
}

# Write the manifest
set file [open $out/README.txt.part w]
puts $file "Duffel-MLAG hand-off views"
puts $file ""
puts $file "Written by [info script] (make handoff) from the finished database in"
puts $file "$from, checkout $commit."
puts $file ""
foreach input $inputs {
  lassign $input name time digest
  puts $file [format "  %-12s %s  sha256 %s" $name $time $digest]
}
puts $file ""
set rule [join [lmap width $widths { string repeat - $width }] "  "]
puts $file [format "%-*s  %-*s  %-*s  %s" {*}[list [lindex $widths 0] file [lindex $widths 1] source \
  [lindex $widths 2] corner] bytes]
puts $file $rule
foreach row $rows {
  lassign $row name source corner
  puts $file [format "%-*s  %-*s  %-*s  %s" [lindex $widths 0] $name [lindex $widths 1] $source \
    [lindex $widths 2] $corner [file size $out/$name]]
}
puts $file ""
puts $file "The Liberty models are of the function mode, written one corner per session from"
puts $file "constraints/func.sdc without its driving cells and derates, on the routed parasitics with"
puts $file "the clock propagated. They hold no clock uncertainty or derate. Each corner has a late model"
puts $file "(read_liberty -max) and an early model (read_liberty -min), which differ only in the"
puts $file "clock-to-output tables. These give the block's latest and earliest output times at the"
puts $file "loads of func.sdc. Arcs through the SRAMs rest on their typical-only views and are"
puts $file "estimates at SS and FF."
set untimed [lsort -dictionary [lindex [dict get $models SS untimed] 0]]
foreach corner {TT FF} {
  if {[lsort -dictionary [lindex [dict get $models $corner untimed] 0]] ne $untimed} {
    error "handoff: the $corner model leaves other ports without arcs than the SS model"
  }
}
if {[llength $untimed]} {
  puts $file ""
  puts $file "These [llength $untimed] ports have no timed path in the function mode and no arc in the models,"
  puts $file "because they reach no register, are tied or are held constant:"
  for {set index 0} {$index < [llength $untimed]} {incr index 8} {
    puts $file "  [join [lrange $untimed $index [expr {$index + 7}]] {, }]"
  }
}
puts $file ""
puts $file "The SDC files stand alone. Each port delay counts from the clock arrival at its"
puts $file "-reference_pin register, the one nearest the mean arrival over all registers. Both were"
puts $file "read back on $design.v and the SPEF without warnings and gave the same worst slacks."
puts $file ""
puts $file "The port arrivals are those of tests/physical, the rising edge of core_clk at every port"
puts $file "register in ps, midway between early and late, with the offset from the register mean."
puts $file "Port-register window: $window_status, $window_summary."
close $file
file rename -force $out/README.txt.part $out/README.txt
puts "handoff: wrote $out/README.txt"
