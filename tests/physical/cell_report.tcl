# Cell area, Vt mix and utilization

set dbu [$block getDbUnitsPerMicron]
set hold_limit 10.0
set slvt_limit 32.0

# Sort every instance into macros, physical-only cells and standard cells
puts "physical: counting cells"
set macro_count 0
set macro_area 0.0
set cell_count 0
set cell_area 0.0
set slvt_count 0
set slvt_area 0.0
set hold_count 0
set hold_area 0.0
set hold_masters {}
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
    continue
  }

  # Leave out taps, fillers and decaps, which have no signal pin
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    set name [$master getName]
    if {![dict exists $physical $name]} {
      dict set physical $name {0 0.0}
    }
    lassign [dict get $physical $name] count total
    dict set physical $name [list [incr count] [expr {$total + $area}]]
    continue
  }

  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
    set slvt_area [expr {$slvt_area + $area}]
  }

  # Count hold buffers by name, as repair_timing -hold names them hold1, hold2 and so on
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
  }
}
if {$cell_count == 0 || $cell_area <= 0} {
  error "the database holds no standard cell"
}

# Compare the hold-buffer share
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set summary [format "%.2f%% of standard-cell area (%d buffers, %.1f of %.1f um2), limit under %.0f%%" \
  $hold_share $hold_count $hold_area $cell_area $hold_limit]
record hold_buffer_area [expr {$hold_share < $hold_limit ? "pass" : "miss"}] $summary

# Compare the SLVT share by count
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
set summary [format "%.2f%% of standard cells (%d of %d), limit %.0f%%" $slvt_share $slvt_count $cell_count $slvt_limit]
record slvt_share [expr {$slvt_share <= $slvt_limit ? "pass" : "miss"}] $summary

# Report the utilization over the core
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
if {$core_width <= 0 || $core_height <= 0} {
  error "the database has no core area"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set summary [format "%.2f%% (floorplan 52%%), core %.3f x %.3f um, die %.3f x %.3f um, no target" \
  $utilization $core_width $core_height $die_width $die_height]
record utilization pass $summary

# Tabulate the cells
set rows {}
lappend rows [list "standard cells" $cell_count [format %.2f $cell_area]]
lappend rows [list "  of which SLVT (_SL)" $slvt_count [format %.2f $slvt_area]]
lappend rows [list "  of which hold buffers" $hold_count [format %.2f $hold_area]]
lappend rows [list macros $macro_count [format %.2f $macro_area]]
dict for {name entry} $physical {
  lassign $entry count total
  lappend rows [list "$name (not counted)" $count [format %.2f $total]]
}
set lines [table {cells count "area um2"} $rows]
lappend lines ""
lappend lines "Standard cells are every instance that is not a macro and has a signal pin. Taps, fillers"
lappend lines "and decaps have none and are left out of every share and of the utilization."
lappend lines "Hold buffers are the instances named hold<N>, as repair_timing -hold names them."
dict for {name count} $hold_masters {
  lappend lines "  $name: $count"
}
lappend lines [format "SLVT share by count %.2f%%, by area %.2f%%." $slvt_share [expr {100.0 * $slvt_area / $cell_area}]]
lappend lines [format "Utilization (standard cells plus macros over the core) %.2f%%, core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um." \
  $utilization $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]
section "Cells" $lines
