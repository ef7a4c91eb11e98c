# Hold buffers by class

set database $::env(HOLD_DB)
set limit $::env(HOLD_LIMIT)
set work $::env(HOLD_WORK)

puts "hold: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tell a cell that passes its one input through (buffer, inverter, hold cell)
proc pass_through {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return ""
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

# Collect the pins at the end of a buffer chain
# Returns the kinds of load found: sram, scan, port, flop (any other cell input counts as flop).
proc loads_below {inst} {
  set kinds {}
  set seen [dict create]
  set nets [list [[output_of $inst] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    if {[llength [$net getBTerms]]} { dict set kinds port 1 }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        dict set kinds sram 1
      } elseif {[pass_through $load]} {
        set out [output_of $load]
        if {$out ne ""} { lappend nets [$out getNet] }
      } elseif {[[$iterm getMTerm] getName] in {SI SE}} {
        dict set kinds scan 1
      } else {
        dict set kinds flop 1
      }
    }
  }
  return [dict keys $kinds]
}

# Tell whether a buffer chain starts at an input port
proc fed_by_port {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [input_of $inst]
    if {$input eq "" || [$input getNet] eq "NULL"} { return 0 }
    set net [$input getNet]
    if {[llength [$net getBTerms]]} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return 1 }
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![pass_through $driver]} { return 0 }
    set inst $driver
  }
  return 0
}

# Count standard cells and sort the hold buffers
# Hold buffers are the instances named hold<N>, as repair_timing -hold names them.
puts "hold: sorting the hold buffers"
set classes {sram scan port flop}
foreach class $classes {
  dict set count $class 0
  dict set area $class 0.0
}
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
  }
  if {!$signal} continue
  incr cell_count
  set cell_area [expr {$cell_area + [cell_area $inst]}]
  if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue

  # Take the first class that matches: SRAM input, scan input, port, then flop to flop
  set kinds [loads_below $inst]
  if {"sram" in $kinds} {
    set class sram
  } elseif {"scan" in $kinds} {
    set class scan
  } elseif {"port" in $kinds || [fed_by_port $inst]} {
    set class port
  } else {
    set class flop
  }
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + [cell_area $inst]}]
}
if {$cell_count == 0 || $cell_area <= 0.0} {
  error "the database holds no standard cell"
}

# Write the table
set names {sram "SRAM inputs" scan "scan inputs" port "port paths" flop "flop to flop"}
set total_count 0
set total_area 0.0
set file [open $work/hold_classes.tsv w]
puts $file [join {class buffers area_um2 share_pct} "\t"]
foreach class $classes {
  set share [expr {100.0 * [dict get $area $class] / $cell_area}]
  puts $file [format "%s\t%d\t%.2f\t%.3f" $class [dict get $count $class] [dict get $area $class] $share]
  puts [format "hold: %-13s %6d buffers %9.2f um2 %6.3f%%" [dict get $names $class] [dict get $count $class] \
    [dict get $area $class] $share]
  incr total_count [dict get $count $class]
  set total_area [expr {$total_area + [dict get $area $class]}]
}
set share [expr {100.0 * $total_area / $cell_area}]
puts $file [format "all\t%d\t%.2f\t%.3f" $total_count $total_area $share]
close $file
set summary [format "%.2f%% of standard-cell area (%d buffers, %.1f of %.1f um2 in %d cells), limit under %s%%" \
  $share $total_count $total_area $cell_area $cell_count $limit]
if {$share < $limit} {
  puts "PASS hold_buffer_classes: $summary"
} else {
  puts "FAIL hold_buffer_classes: $summary"
}
