# Clock arrivals at flops, SRAMs and port registers

set insertion_limit 350.0
set skew_limit 80.0
set window_limit 60.0
set lead_low 20.0
set lead_high 40.0
set sram_expected 19
set corners {slow fast}

# Check the time unit and the clock
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  error "the session's time unit is not 1 ps"
}
set clock [sta::find_clock core_clk]
if {$clock eq "NULL" || $clock eq ""} {
  error "constraints/func.sdc defines no clock core_clk"
}
set rise_time [$clock time rise]

# Find the earliest and latest arrival of the rising edge at a clock pin per corner
proc clock_times {pin} {
  global rise_time
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ core_clk \^ \(clock prop\)} [$path tag] -> corner]} {
        dict lappend times "$corner $side" [sta::time_sta_ui [expr {[$path arrival] - $rise_time}]]
      }
    }
    $paths finish
  }
  set result {}
  foreach corner $::corners {
    if {[dict exists $times "$corner min"] && [dict exists $times "$corner max"]} {
      dict set result $corner [list [tcl::mathfunc::min {*}[dict get $times "$corner min"]] \
        [tcl::mathfunc::max {*}[dict get $times "$corner max"]]]
    }
  }
  return $result
}

# Take the arrival midway between early and late for the register mean and the SRAM lead
proc midway {times} {
  set arrival {}
  dict for {corner pair} $times {
    dict set arrival $corner [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
  }
  return $arrival
}

# Find the pin that drives the net of a clock pin
proc net_source {pin} {
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    error "clock pin [get_full_name $pin] has no net"
  }
  set drivers [sta::net_driver_pins $net]
  if {[llength $drivers] != 1} {
    error "clock net [get_full_name $net] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

# Add a driver pin of the clock tree and the drivers above it
# Each node is the output pin where its branches part, and the root is the clk port.
proc tree_node {driver} {
  global tree_parent tree_pin
  set name [get_full_name $driver]
  if {[dict exists $tree_parent $name]} {
    return $name
  }
  dict set tree_pin $name $driver
  if {[$driver is_top_level_port]} {
    dict set tree_parent $name ""
    return $name
  }
  set inst [$driver instance]
  set input NULL
  foreach port {CLK A} {
    set input [$inst find_pin $port]
    if {$input ne "NULL" && $input ne ""} {
      break
    }
  }
  if {$input eq "NULL" || $input eq ""} {
    set master [[sta::sta_to_db_inst $inst] getMaster]
    error "clock tree cell [get_full_name $inst] ([$master getName]) has no CLK or A input"
  }
  dict set tree_parent $name [tree_node [net_source $input]]
  return $name
}

# Order tree nodes by their depth below the root
proc compare_depth {a b} {
  global tree_depth
  return [expr {[dict get $tree_depth $a] - [dict get $tree_depth $b]}]
}

# Find the worst late against early arrival over pairs of clock pins, less the common pessimism
# For each node the latest and earliest pins of its branches are combined across different
# branches, and the late minus early arrival at the node, which both paths share, is removed.
proc worst_pair {names corner} {
  global early_late tree_parent tree_pin tree_depth leaf_node
  set branches {}
  foreach name $names {
    lassign [dict get $early_late $name $corner] early late
    dict lappend branches [dict get $leaf_node $name] [list $late $name $early $name]
  }
  set nodes [lsort -decreasing -command compare_depth [dict keys $branches]]
  set worst [list -1e9 - - - 0.0]
  while {[llength $nodes] > 0} {
    set node [lindex $nodes 0]
    set nodes [lrange $nodes 1 end]
    set entries [dict get $branches $node]
    set pin [dict get $tree_pin $node]
    if {[$pin is_top_level_port]} {
      set pessimism 0.0
    } else {
      set node_times [clock_times $pin]
      if {![dict exists $node_times $corner]} {
        error "core_clk does not reach tree node $node at $corner"
      }
      lassign [dict get $node_times $corner] early late
      set pessimism [expr {$late - $early}]
    }
    set by_late [lsort -real -decreasing -index 0 $entries]
    set by_early [lsort -real -increasing -index 2 $entries]
    if {[llength $entries] > 1} {
      set first_late [lindex $by_late 0]
      set first_early [lindex $by_early 0]
      if {$first_late ne $first_early} {
        set candidates [list [list $first_late $first_early]]
      } else {
        set candidates [list [list $first_late [lindex $by_early 1]] [list [lindex $by_late 1] $first_early]]
      }
      foreach pair $candidates {
        lassign $pair launch capture
        set value [expr {[lindex $launch 0] - [lindex $capture 2] - $pessimism}]
        if {$value > [lindex $worst 0]} {
          set worst [list $value [lindex $launch 1] [lindex $capture 3] $node $pessimism]
        }
      }
    }

    # Pass the branch's latest and earliest pins up to the parent node
    set parent [dict get $tree_parent $node]
    if {$parent ne ""} {
      set summary [list {*}[lrange [lindex $by_late 0] 0 1] {*}[lrange [lindex $by_early 0] 2 3]]
      if {![dict exists $branches $parent]} {
        set nodes [lsort -decreasing -command compare_depth [linsert $nodes 0 $parent]]
      }
      dict lappend branches $parent $summary
    }
  }
  if {[lindex $worst 1] eq "-"} {
    error "fewer than two clock pins to compare at $corner"
  }
  return $worst
}

# Find the lowest and highest arrival with their pins, and the mean, at one corner
proc spread {names corner} {
  global arrivals
  set low ""
  set high ""
  set sum 0.0
  foreach name $names {
    set time [dict get $arrivals $name $corner]
    if {$low eq "" || $time < [lindex $low 0]} {
      set low [list $time $name]
    }
    if {$high eq "" || $time > [lindex $high 0]} {
      set high [list $time $name]
    }
    set sum [expr {$sum + $time}]
  }
  return [list {*}$low {*}$high [expr {$sum / [llength $names]}]]
}

# Collect the flop and SRAM clock pins with their arrivals
puts "physical: reading clock arrivals"
set flops {}
set srams {}
set register_pin {}
foreach pin [sta::all_registers -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock]} {
    lappend srams [get_full_name $pin]
  } elseif {![string match ICG* [$master getName]]} {
    lappend flops [get_full_name $pin]
    dict set register_pin [get_full_name [$pin instance]] [get_full_name $pin]
  }
  set pin_times [clock_times $pin]
  dict set early_late [get_full_name $pin] $pin_times
  dict set arrivals [get_full_name $pin] [midway $pin_times]
  dict set pin_object [get_full_name $pin] $pin
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {[llength $flops] == 0} {
  error "no flop clock pin found"
}

# Set apart the pins that core_clk does not reach at both corners
foreach group {flops srams} {
  set clocked_$group {}
  set unclocked_$group {}
  foreach name [set $group] {
    if {[dict size [dict get $arrivals $name]] == [llength $corners]} {
      lappend clocked_$group $name
    } else {
      lappend unclocked_$group $name
    }
  }
}
set unclocked [concat $unclocked_flops $unclocked_srams]
puts "physical: [llength $flops] flops, [llength $srams] SRAM clock pins, [llength $unclocked] not reached"
if {[llength $clocked_flops] == 0} {
  error "core_clk reaches no flop at both corners"
}

# Trace the clock tree above every clocked flop and SRAM pin
puts "physical: tracing the clock tree"
set tree_parent {}
set tree_pin {}
set leaf_node {}
foreach name [concat $clocked_flops $clocked_srams] {
  dict set leaf_node $name [tree_node [net_source [dict get $pin_object $name]]]
}
set tree_depth {}
foreach node [dict keys $tree_parent] {
  set depth 0
  set up $node
  while {[set up [dict get $tree_parent $up]] ne ""} {
    incr depth
  }
  dict set tree_depth $node $depth
}
puts "physical: [dict size $tree_parent] clock tree nodes, [tcl::mathfunc::max {*}[dict values $tree_depth]] levels below the root"

# Take the register mean, the flop skew and the latest pin at each corner
# The insertion delay is the latest late arrival. The skew pairs each flop's late arrival with
# every other flop's early arrival and removes the pessimism of their common clock path.
set rows {}
foreach corner $corners {
  dict set mean_arrival $corner [lindex [spread $clocked_flops $corner] 4]
  set early_flop [tcl::mathfunc::min {*}[lmap name $clocked_flops {lindex [dict get $early_late $name $corner] 0}]]
  set late_flop [tcl::mathfunc::max {*}[lmap name $clocked_flops {lindex [dict get $early_late $name $corner] 1}]]
  dict set skew $corner [worst_pair $clocked_flops $corner]
  set latest {}
  foreach name [concat $clocked_flops $clocked_srams] {
    set late [lindex [dict get $early_late $name $corner] 1]
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late $name]
    }
  }
  set sram_cells {- -}
  if {[llength $clocked_srams] > 0} {
    set sram_cells [list \
      [format %.1f [tcl::mathfunc::min {*}[lmap name $clocked_srams {lindex [dict get $early_late $name $corner] 0}]]] \
      [format %.1f [tcl::mathfunc::max {*}[lmap name $clocked_srams {lindex [dict get $early_late $name $corner] 1}]]]]
  }
  dict set insertion $corner $latest
  lappend rows [list $corner [format %.1f [dict get $mean_arrival $corner]] [format %.1f $early_flop] \
    [format %.1f $late_flop] [format %.1f [lindex [dict get $skew $corner] 0]] {*}$sram_cells \
    [format %.1f [lindex $latest 0]]]
}
set lines [table {corner "register mean" "flop early" "flop late" "flop skew" "SRAM early" "SRAM late" "insertion delay"} $rows]
lappend lines ""
foreach corner $corners {
  lappend lines "Latest pin at $corner: [lindex [dict get $insertion $corner] 1]"
  lassign [dict get $skew $corner] value launch capture node pessimism
  lappend lines [format "Flop skew at %s: %.1f ps, late %s against early %s, %.1f ps of common pessimism removed at %s" \
    $corner $value $launch $capture $pessimism $node]
}
lappend lines "The register mean and the flop skew take every flop clock pin ([llength $clocked_flops]), without clock gates and SRAMs."
lappend lines "The register mean takes each pin's arrival midway between early and late."
foreach name [lrange $unclocked 0 9] {
  lappend lines "Not reached by core_clk at both corners: $name"
}
section "Clock arrivals" $lines

# Compare the insertion delay
set latest [dict get $insertion slow]
set summary [format "%.1f ps late arrival at slow to %s, limit %.0f; %.1f ps at fast" [lindex $latest 0] [lindex $latest 1] \
  $insertion_limit [lindex [dict get $insertion fast] 0]]
if {[llength $unclocked] > 0} {
  record insertion_delay miss "[llength $unclocked] clock pins not reached by core_clk; $summary"
} else {
  record insertion_delay [expr {[lindex $latest 0] <= $insertion_limit ? "pass" : "miss"}] $summary
}

# Compare the flop skew
lassign [dict get $skew slow] value launch capture node pessimism
set summary [format "%.1f ps at slow, late %s against early %s less %.1f ps common pessimism, limit %.0f; %.1f ps at fast" \
  $value $launch $capture $pessimism $skew_limit [lindex [dict get $skew fast] 0]]
if {[llength $unclocked_flops] > 0} {
  record flop_skew miss "[llength $unclocked_flops] flops not reached by core_clk; $summary"
} else {
  record flop_skew [expr {$value <= $skew_limit ? "pass" : "miss"}] $summary
}

# Compare the SRAM clock pins with the register mean
set rows {}
set early_pins 0
set leads {}
foreach name $srams {
  set row [list $name]
  foreach corner $corners {
    if {[dict exists $arrivals $name $corner]} {
      set time [dict get $arrivals $name $corner]
      set lead [expr {[dict get $mean_arrival $corner] - $time}]
      lappend row [format %.1f $time] [format %.1f $lead]
      if {$corner eq "slow"} {
        lappend leads $lead
        if {$lead >= $lead_low && $lead <= $lead_high} {
          incr early_pins
        }
      }
    } else {
      lappend row - -
    }
  }
  lappend rows $row
}
set lines [table {"SRAM clock pin" "slow" "ahead of mean" "fast" "ahead of mean"} $rows]
lappend lines ""
lappend lines [format "The register mean is %.1f ps at slow and %.1f ps at fast. The database holds %d macros." \
  [dict get $mean_arrival slow] [dict get $mean_arrival fast] $macro_count]
section "SRAM clock pins" $lines
if {[llength $leads] > 0} {
  set summary [format "%d of %d pins %.1f to %.1f ps ahead of the register mean %.1f ps at slow, range %.0f to %.0f" \
    $early_pins [llength $srams] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] \
    [dict get $mean_arrival slow] $lead_low $lead_high]
} else {
  set summary "no SRAM clock pin reached by core_clk"
}
if {[llength $srams] != $sram_expected || $macro_count != $sram_expected} {
  record sram_clock_lead miss "[llength $srams] SRAM clock pins and $macro_count macros instead of $sram_expected; $summary"
} else {
  record sram_clock_lead [expr {$early_pins == $sram_expected ? "pass" : "miss"}] $summary
}

# Trace the port registers through the function-mode timing graph
# scan_en is held at 0 in this mode and is left out, because the target is stated without it.
puts "physical: tracing the port registers"
set port_registers {}
set others {}
set unregistered {}
foreach port [all_inputs -no_clocks] {
  set port_name [get_full_name $port]
  if {$port_name eq "scan_en"} {
    continue
  }
  set found 0
  foreach pin [get_fanout -from $port -flat -endpoints_only] {
    set inst_name [get_full_name [$pin instance]]
    if {[dict exists $register_pin $inst_name]} {
      dict lappend port_registers $inst_name $port_name
      incr found
    } else {
      dict incr others [get_full_name $pin]
    }
  }
  if {!$found} {
    lappend unregistered $port_name
  }
}
foreach port [all_outputs] {
  set port_name [get_full_name $port]
  set found 0
  foreach pin [get_fanin -to $port -flat -startpoints_only] {
    # A port driven by a tie cell lists only itself
    if {[get_full_name $pin] eq $port_name} {
      continue
    }
    if {[$pin is_top_level_port]} {
      dict incr others [get_full_name $pin]
      continue
    }
    set inst_name [get_full_name [$pin instance]]
    if {[dict exists $register_pin $inst_name]} {
      dict lappend port_registers $inst_name $port_name
      incr found
    } else {
      dict incr others [get_full_name $pin]
    }
  }
  if {!$found} {
    lappend unregistered $port_name
  }
}
if {[dict size $port_registers] == 0} {
  error "no port register found"
}

# Find the die edge nearest each port pin
set die [$block getDieArea]
proc port_edge {name} {
  global block die
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return none
  }
  set box [$bterm getBBox]
  set distances [list \
    [expr {[$box xMin] - [$die xMin]}] west [expr {[$die xMax] - [$box xMax]}] east \
    [expr {[$box yMin] - [$die yMin]}] south [expr {[$die yMax] - [$box yMax]}] north]
  return [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
}

# Write the offsets from the register mean as the hand-off table
set rows {}
set worst {}
set unclocked_ports 0
foreach corner $corners {
  dict set offset_low $corner ""
  dict set offset_high $corner ""
}
dict for {inst_name ports} $port_registers {
  set pin [dict get $register_pin $inst_name]
  if {[dict size [dict get $arrivals $pin]] != [llength $corners]} {
    incr unclocked_ports
    continue
  }
  set times {}
  set offsets {}
  foreach corner $corners {
    set time [dict get $arrivals $pin $corner]
    set offset [expr {$time - [dict get $mean_arrival $corner]}]
    lappend times [format %.1f $time]
    lappend offsets [format %+.1f $offset]
    if {[dict get $offset_low $corner] eq "" || $offset < [dict get $offset_low $corner]} {
      dict set offset_low $corner $offset
    }
    if {[dict get $offset_high $corner] eq "" || $offset > [dict get $offset_high $corner]} {
      dict set offset_high $corner $offset
    }
    lappend worst [list [expr {abs($offset)}] $inst_name $corner [format %+.1f $offset]]
  }
  foreach port [lsort -unique $ports] {
    lappend rows [list $inst_name $port [port_edge $port] {*}$times {*}$offsets]
  }
}
set rows [lsort -index 2 [lsort -dictionary -index 1 [lsort -index 0 $rows]]]
set file [open $work/port_register_arrivals.tsv w]
puts $file [join {register port edge arrival_slow_ps arrival_fast_ps offset_slow_ps offset_fast_ps} "\t"]
foreach row $rows {
  puts $file [join $row "\t"]
}
close $file
puts "physical: wrote $work/port_register_arrivals.tsv, [llength $rows] rows"
if {[dict get $offset_low slow] eq ""} {
  error "core_clk reaches no port register"
}

# Tabulate the window by edge
set edge_rows {}
foreach edge {west east north south none} {
  set registers {}
  set ports {}
  foreach row $rows {
    if {[lindex $row 2] eq $edge} {
      lappend registers [lindex $row 0]
      lappend ports [lindex $row 1]
    }
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] == 0} {
    continue
  }
  set cells [list $edge [llength [lsort -unique $ports]] [llength $registers]]
  foreach corner $corners {
    lassign [spread [lmap name $registers {dict get $register_pin $name}] $corner] low low_pin high high_pin
    lappend cells [format "%.1f to %.1f" $low $high]
  }
  lappend edge_rows $cells
}
set lines [table {edge ports registers "slow arrival" "fast arrival"} $edge_rows]
lappend lines ""
set port_pins {}
foreach inst_name [dict keys $port_registers] {
  set name [dict get $register_pin $inst_name]
  if {[dict size [dict get $early_late $name]] == [llength $corners]} {
    lappend port_pins $name
  }
}
foreach corner $corners {
  lappend lines [format "At %s the port registers lie %+.1f to %+.1f ps from the register mean %.1f ps, midway between early and late." \
    $corner [dict get $offset_low $corner] [dict get $offset_high $corner] [dict get $mean_arrival $corner]]
}
foreach corner $corners {
  dict set window $corner [worst_pair $port_pins $corner]
  lassign [dict get $window $corner] value launch capture node pessimism
  lappend lines [format "Window at %s: %.1f ps, late %s against early %s, %.1f ps of common pessimism removed at %s" \
    $corner $value $launch $capture $pessimism $node]
}
lappend lines "Each register and port pair is listed in port_register_arrivals.tsv."
lappend lines ""
lappend lines "Largest offsets:"
foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 9] {
  lassign $entry magnitude inst_name corner offset
  lappend lines "  $offset ps at $corner, $inst_name"
}
if {[dict size $others] > 0} {
  lappend lines ""
  lappend lines "Port paths that end at no flop (clock-gate enables, macros, ports), not in the window:"
  foreach name [dict keys $others] {
    lappend lines "  $name"
  }
}
if {[llength $unregistered] > 0} {
  lappend lines ""
  lappend lines "Ports that reach no flop in function mode:"
  set names [lsort -dictionary $unregistered]
  for {set index 0} {$index < [llength $names]} {incr index 8} {
    lappend lines "  [join [lrange $names $index [expr {$index + 7}]] {, }]"
  }
}
section "Port registers" $lines

# Compare the port-register window with its limit at both corners
lassign [dict get $window slow] slow_window launch capture node pessimism
set fast_window [lindex [dict get $window fast] 0]
set summary [format "%d registers, window %.1f ps at slow (late %s against early %s less %.1f ps common pessimism) and %.1f ps at fast, limit %.0f; %+.1f to %+.1f ps from the mean at slow" \
  [dict size $port_registers] $slow_window $launch $capture $pessimism $fast_window $window_limit \
  [dict get $offset_low slow] [dict get $offset_high slow]]
if {$unclocked_ports > 0} {
  record port_register_window miss "$unclocked_ports port registers not reached by core_clk; $summary"
} else {
  record port_register_window [expr {$slow_window <= $window_limit && $fast_window <= $window_limit ? "pass" : "miss"}] $summary
}
