# Hand-off abstract and netlist

source [file dirname [info script]]/handoff_common.tcl
need_file $database

# Open the finished database
puts "handoff: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Write the abstract
# Every layer that the block uses is obstructed over the whole outline, as OpenROAD-flow-scripts
# writes its own abstracts. The supply straps on M9 stay pins under that obstruction.
set raw_lef $work/$design.lef
file delete $raw_lef
puts "handoff: writing the abstract"
write_abstract_lef -bloat_occupied_layers $raw_lef
need_file $raw_lef

# Read back its pins and obstructions
set pins {}
set obstructed {}
set macro ""
set size ""
set state top
set file [open $raw_lef r]
while {[gets $file line] >= 0} {
  set words [regexp -inline -all {\S+} $line]
  switch -- [lindex $words 0] {
    MACRO { set macro [lindex $words 1] }
    SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
    PIN {
      set state pin
      set pin [lindex $words 1]
      dict set pins $pin {direction "" use "" shapes 0}
    }
    DIRECTION { if {$state eq "pin"} { dict set pins $pin direction [lindex $words 1] } }
    USE { if {$state eq "pin"} { dict set pins $pin use [lindex $words 1] } }
    LAYER { set layer [lindex $words 1] }
    RECT - POLYGON {
      if {$state eq "pin"} {
        dict set pins $pin shapes [expr {[dict get $pins $pin shapes] + 1}]
      } elseif {$state eq "obs"} {
        dict set obstructed $layer 1
      }
    }
    OBS { set state obs }
    END {
      if {$state eq "pin" && [lindex $words 1] eq $pin} { set state macro }
      if {$state eq "obs" && [llength $words] == 1} { set state macro }
    }
  }
}
close $file

# Check the outline and every pin against the database
set faults {}
if {$macro ne $design} {
  lappend faults "the abstract holds macro '$macro', not $design"
}
set die [$block getDieArea]
set expected_size [list [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
if {[llength $size] != 2 || abs([lindex $size 0] - [lindex $expected_size 0]) > 0.001 ||
    abs([lindex $size 1] - [lindex $expected_size 1]) > 0.001} {
  lappend faults "SIZE '$size' differs from the die $expected_size"
}
set signal_count 0
set supply_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  if {$type in {POWER GROUND}} {
    incr supply_count
  } else {
    incr signal_count
  }
  if {![dict exists $pins $name]} {
    lappend faults "pin $name ($type) is missing"
    continue
  }
  set direction [dict get $pins $name direction]
  set use [dict get $pins $name use]
  if {$direction ne [$bterm getIoType]} {
    lappend faults "pin $name has DIRECTION $direction, the database [$bterm getIoType]"
  }
  set uses [expr {$type in {POWER GROUND} ? [list $type] : {SIGNAL CLOCK}}]
  if {$use ni $uses} {
    lappend faults "pin $name has USE $use for a $type terminal"
  }
  if {[dict get $pins $name shapes] == 0} {
    lappend faults "pin $name has no shape"
  }
  dict unset pins $name
}
foreach name [dict keys $pins] {
  lappend faults "pin $name is not a terminal of the database"
}

# Check the obstructions up to the highest layer of the power grid
set top_level 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
      }
    }
  }
}
if {$top_level == 0} {
  lappend faults "the database has no power grid"
}
set needed {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    lappend needed [$layer getName]
    if {![dict exists $obstructed [$layer getName]]} {
      lappend faults "no obstruction on [$layer getName]"
    }
  }
}
if {[llength $faults]} {
  foreach fault $faults { puts "handoff: abstract: $fault" }
  error "handoff: the abstract fails [llength $faults] checks"
}
puts "handoff: abstract has $signal_count signal and $supply_count supply pins, obstructions on [join $needed {, }]"
publish $raw_lef $out/$design.lef hash [list \
  "write_abstract_lef -bloat_occupied_layers: $signal_count signal and $supply_count supply pins," \
  "obstructions over the whole outline on every layer that the block uses"]

# Find the physical-only masters
# Taps, fillers and decaps have no signal pin and are left out of the netlist.
set physical {}
set logical_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $physical $name]} {
    set signal [$master isBlock]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    dict set physical $name [expr {!$signal}]
  }
  if {![dict get $physical $name]} { incr logical_count }
}
set removed [dict keys [dict filter $physical value 1]]
puts "handoff: leaving out [llength $removed] physical-only masters: [join [lsort $removed] {, }]"

# Write the netlist and check that no removed master is left in it
set raw_verilog $work/$design.v
file delete $raw_verilog
write_verilog -remove_cells $removed $raw_verilog
need_file $raw_verilog
set file [open $raw_verilog r]
set text [read $file]
close $file
if {![regexp "(^|\n)module $design \\(" $text] || ![string match "*endmodule*" $text]} {
  error "handoff: $raw_verilog holds no module $design"
}
foreach name $removed {
  if {[string first " $name " $text] >= 0} {
    error "handoff: $raw_verilog still instantiates $name"
  }
}
unset text

# Record the counts for the read-back of the netlist
set file [open $work/netlist_counts.tsv w]
puts $file "instances\t$logical_count"
puts $file "ports\t$signal_count"
close $file
puts "handoff: netlist has $logical_count instances"
publish $raw_verilog $out/$design.v slashes [list \
  "write_verilog without taps, fillers and decaps: $logical_count instances"]
