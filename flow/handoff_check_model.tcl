# Abstract and timing model of one corner around a test top

source [file dirname [info script]]/handoff_check_common.tcl
set corner $::env(HANDOFF_CORNER)
set lef $views/$design.lef
set liberty $views/${design}_$corner.lib
set early $views/${design}_${corner}_early.lib
set block_rows [read_rows $check/block_$corner.tsv]
need_file $lef
need_file $liberty
need_file $early

# Copy a view with the lines of one block replaced
# The block starts at the first line matching start and ends at the first line after it matching
# stop. The edit command gets the block's lines and returns the new ones.
proc edit_copy {source target start stop edit} {
  set file [open $source r]
  set lines [split [read $file] \n]
  close $file
  set first [lsearch -regexp $lines $start]
  if {$first < 0} {
    error "handoff check --bad: no line of $source matches $start"
  }
  set last [lsearch -start [expr {$first + 1}] -regexp $lines $stop]
  if {$last < 0} {
    error "handoff check --bad: no end of the block at $first in $source"
  }
  set block [{*}$edit [lrange $lines $first $last]]
  set file [open $target w]
  puts $file [join [concat [lrange $lines 0 [expr {$first - 1}]] $block [lrange $lines [expr {$last + 1}] end]] \n]
  close $file
}

# Add 20 ps to every table value of a Liberty pin
proc later_by_20 {lines} {
  lmap line $lines {
    if {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
      set numbers [join [lmap value [split $numbers ,] { format %.5f [expr {[string trim $value] + 20.0}] }] ,]
      set line "$head$numbers$tail"
    }
    set line
  }
}

# Plant the faults of the bad run
# The abstract loses the pin of the first timed output, the late model's arcs of the first timed
# input are made 20 ps later, and so are the early model's arcs of the first timed output of
# another bus, whose test-top port the missing pin leaves in place.
if {$bad} {
  set timed [lsearch -all -inline -not -index 2 $block_rows -]
  set input [lindex [lsearch -inline -index 1 -all $timed input] 0 0]
  set outputs [lsearch -inline -index 1 -all $timed output]
  set output [lindex $outputs 0 0]
  set bad_lef $check/${design}_bad.lef
  set pattern [regsub -all {[][]} $output {\\&}]
  edit_copy $lef $bad_lef "^\\s*PIN $pattern\\s*$" "^\\s*END $pattern\\s*$" {apply {{lines} { return {} }}}
  plant abstract "$bad_lef without pin $output" $output
  set bad_liberty $check/${design}_${corner}_bad.lib
  edit_copy $liberty $bad_liberty "^\\s*pin\\(\"[regsub -all {[][]} $input {\\&}]\"\\)" {^\s*pin\(} later_by_20
  plant liberty "$bad_liberty with the arcs of $input 20 ps later" "$input setup"
  regsub {\[[0-9]+\]$} $output {} bus
  foreach row $outputs {
    set early_output [lindex $row 0]
    if {[regsub {\[[0-9]+\]$} $early_output {}] ne $bus} break
  }
  set bad_early $check/${design}_${corner}_early_bad.lib
  edit_copy $early $bad_early "^\\s*pin\\(\"[regsub -all {[][]} $early_output {\\&}]\"\\)" {^\s*pin\(} later_by_20
  plant liberty "$bad_early with the arcs of $early_output 20 ps later" "$early_output earliest"
  set lef $bad_lef
  set liberty $bad_liberty
  set early $bad_early
}

# Read the abstract on the platform's technology
puts "handoff check: reading $::env(TECH_LEF) and $lef"
read_lef $::env(TECH_LEF)
read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "handoff check: $lef holds no macro $design"
}
set width [$master getWidth]
set height [$master getHeight]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "handoff check: %s is a %s macro of %.3f x %.3f um" $design [$master getType] \
  [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
if {[$master getType] ne "BLOCK"} {
  fault abstract "$design is of class [$master getType], not BLOCK"
}

# Collect the signal pins with their direction, and check that each reaches the outline
set lef_pins {}
set supplies {}
set pin_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getSigType]
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
  set edge 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict set pin_layers [[$box getTechLayer] getName] 1
      if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= $width || [$box yMax] >= $height} {
        set edge 1
      }
    }
  }
  if {!$edge} {
    fault abstract "pin $name has no shape on the outline"
  }
}
foreach type {POWER GROUND} {
  if {$type ni $supplies} {
    fault abstract "the abstract has no $type pin"
  }
}
set obstructed {}
foreach box [$master getObstructions] {
  dict set obstructed [[$box getTechLayer] getName] 1
}
foreach layer [dict keys $pin_layers] {
  if {![dict exists $obstructed $layer]} {
    fault abstract "pin layer $layer has no obstruction"
  }
}
puts "handoff check: abstract has [dict size $lef_pins] signal pins on [join [lsort [dict keys $pin_layers]] {, }]\
  and obstructions on [join [lsort [dict keys $obstructed]] {, }]"

# Write a test top with the block alone, its ports named as the abstract's pins
set buses {}
dict for {name direction} $lef_pins {
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend buses $base $index
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set top ${design}_top
set netlist $check/${top}_$corner.v
set file [open $netlist w]
puts $file "module $top ("
puts $file "  [join [dict keys $buses] ",\n  "]"
puts $file ");"
dict for {base indices} $buses {
  set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
  puts $file "  [dict get $directions $base] $range$base;"
}
puts $file "  $design u_block ("
puts $file "    [join [lmap base [dict keys $buses] { format ".%s(%s)" $base $base }] ",\n    "]"
puts $file "  );"
puts $file "endmodule"
close $file

# Read the late and the early model and link the test top
puts "handoff check: reading $liberty, $early and $netlist"
read_liberty -max $liberty
read_liberty -min $early
read_verilog $netlist
link_design $top

# Compare the model's pins with the abstract's
set model_pins {}
foreach pin [get_pins u_block/*] {
  dict set model_pins [string range [get_full_name $pin] [string length u_block/] end] [get_property $pin direction]
}
dict for {name direction} $lef_pins {
  if {![dict exists $model_pins $name]} {
    fault abstract "pin $name of the abstract is not in the model"
  } elseif {[dict get $model_pins $name] ne $direction} {
    fault abstract "pin $name is $direction in the abstract and [dict get $model_pins $name] in the model"
  }
}
foreach row $block_rows {
  if {![dict exists $lef_pins [lindex $row 0]]} {
    fault abstract "port [lindex $row 0] of the database is not a pin of the abstract"
  }
}

# Time the test top against clk at its pin
# The model's clk pin carries the block's clock tree as its minimum and maximum clock-tree paths,
# which count only with the clock propagated, as at a top level after its own clock tree.
set port_sdc $check/port_timing_$corner.sdc
need_file $port_sdc
read_sdc $port_sdc
set_propagated_clock [all_clocks]
set model_rows [measure_ports]
puts [format "handoff check: %s test top worst setup slack %.1f ps, worst hold slack %.1f ps with every port delay 0" \
  $corner [worst_slack -max] [worst_slack -min]]

# Compare every port with the routed block
# A model time that makes the top level optimistic (a smaller setup, hold or latest output time,
# or a larger earliest output time) may differ by 1 ps, and one that makes it pessimistic by
# 10 ps.
set optimistic 1.0
set pessimistic 10.0
set kinds {setup hold latest earliest}
set model_by_port {}
foreach row $model_rows {
  dict set model_by_port [lindex $row 0] $row
}
set rows {}
set untimed {}
set worst {}
foreach row $block_rows {
  lassign $row name direction
  if {![dict exists $model_by_port $name]} {
    fault liberty "port $name is not a port of the test top"
    continue
  }
  set model [dict get $model_by_port $name]
  if {[lrange $row 2 end] eq {- -}} {
    lappend untimed $name
  }
  foreach kind [expr {$direction eq "input" ? {setup hold} : {latest earliest}}] index {2 3} {
    set own [lindex $row $index]
    set arc [lindex $model $index]
    if {$own eq "-" && $arc eq "-"} continue
    if {$own eq "-" || $arc eq "-"} {
      fault liberty "$name $kind is $own ps in the block and $arc ps in the model"
      continue
    }
    set difference [expr {$arc - $own}]
    lappend rows [list $name $kind $own $arc [format %+.2f $difference]]
    regsub {\[[0-9]+\]$} $name {} bus
    if {![dict exists $worst "$bus $kind"] || abs($difference) > abs([lindex [dict get $worst "$bus $kind"] 0])} {
      dict set worst "$bus $kind" [list $difference $name]
    }
    # A smaller setup, hold or latest time, or a larger earliest time, is optimistic
    set safe [expr {$kind eq "earliest" ? -$difference : $difference}]
    if {$safe < -$optimistic || $safe > $pessimistic} {
      fault liberty [format "%s %s is %.2f ps in the model and %.2f ps in the block" $name $kind $arc $own]
    }
  }
}

# Report the worst difference of every bus
set lines [list [format "%-16s %-9s %9s  %s" bus kind "model - block (ps)" port]]
dict for {key entry} $worst {
  lassign $key bus kind
  lappend lines [format "%-16s %-9s %9.2f  %s" $bus $kind {*}$entry]
}
set file [open $check/model_$corner.txt w]
puts $file "Timing model $liberty against the routed block at $corner, within $optimistic ps optimistic and $pessimistic ps pessimistic"
puts $file ""
puts $file [join $lines \n]
puts $file ""
puts $file "Ports without a timed path in either ([llength $untimed]): [join $untimed {, }]"
close $file
foreach line $lines {
  puts "handoff check: $line"
}
puts "handoff check: [llength $rows] arcs compared, [llength $untimed] ports untimed in both"
finish "the $corner abstract and timing model"
if {!$bad} {
  write_rows $check/model_$corner.tsv $rows
}
