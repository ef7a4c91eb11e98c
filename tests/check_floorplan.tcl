# Floorplan and scan targets

set failures 0

# Report one result
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

proc pass {message} {
  puts "ok: $message"
}

# Open a database or a DEF in a database of its own
proc open_layout {path} {
  set db [odb::dbDatabase_create]
  if {[file extension $path] eq ".def"} {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      odb::read_lef $db $lef
    }
    odb::read_def [$db getTech] $path
  } else {
    odb::read_db $db $path
  }
  return [[$db getChip] getBlock]
}

# Read one setting from the flow's configuration
proc setting {name} {
  set file [open flow/config.mk]
  set text [read $file]
  close $file
  if {![regexp -line "^export $name\\s*=\\s*(.*)\$" $text -> value]} {
    fail "flow/config.mk sets no $name"
    return ""
  }
  return [string trim $value]
}

# Find the registers behind a net, through buffers and inverters
proc net_registers {net direction depth} {
  set found {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {$direction eq "INPUT" ? ![$pin isInputSignal] : ![$pin isOutputSignal]} {
      continue
    }
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend found $inst
    } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set next [expr {$direction eq "INPUT" ? [$inst getFirstOutput] : [$inst getFirstInput]}]
      lappend found {*}[net_registers [$next getNet] $direction [expr {$depth - 1}]]
    }
  }
  return $found
}

# Follow a net back through buffers to the pin or port that drives it
proc net_source {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^BUF|^HB} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set floorplan_path $::env(CHECK_FLOORPLAN)
set placed_path $::env(CHECK_PLACED)
set chains_path $::env(CHECK_CHAINS)

# Settings of the flow
puts "check_floorplan: settings in flow/config.mk"
foreach {name target} {OUTLINE_UTILIZATION 52 OUTLINE_ASPECT_RATIO 1.25 SCAN_CHAINS 8 MAX_ROUTING_LAYER M7} {
  if {[setting $name] eq $target} {
    pass "$name = $target"
  } else {
    fail "$name is [setting $name], the plan asks for $target"
  }
}
if {[setting MIN_ROUTING_LAYER] in {M1 M2}} {
  pass "signals from [setting MIN_ROUTING_LAYER] to M7"
} else {
  fail "MIN_ROUTING_LAYER is [setting MIN_ROUTING_LAYER], outside M1 to M7"
}

# Utilization and outline at the floorplan step
puts "check_floorplan: outline of $floorplan_path"
set block [open_layout $floorplan_path]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TAPCELL* [$master getName]]} {
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
if {abs($utilization - 52.0) <= 1.0} {
  pass [format "utilization %.2f%% (52 +- 1)" $utilization]
} else {
  fail [format "utilization is %.2f%%, not within 1 point of 52%%" $utilization]
}
set aspect [expr {$core_height / $core_width}]
if {abs($aspect - 1.25) <= 0.01} {
  pass [format "core %.3f x %.3f um, %.3f times as tall as wide" $core_width $core_height $aspect]
} else {
  fail [format "core is %.3f x %.3f um, %.3f times as tall as wide instead of 1.25" $core_width $core_height $aspect]
}

# Hold the outline that the RTL freeze fixed
set die [$block getDieArea]
set outline [format "die %.3f x %.3f um, core %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] \
  [expr {[$die dy] / double($dbu)}] $core_width $core_height]
if {$outline eq "die 228.960 x 285.120 um, core 224.640 x 280.800 um"} {
  pass "frozen outline: $outline"
} else {
  fail "outline is $outline, not the frozen die 228.960 x 285.120 um, core 224.640 x 280.800 um"
}

# Macro rows
puts "check_floorplan: macros of $placed_path"
set block [open_layout $placed_path]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 19} {
  pass "19 macros"
} else {
  fail "[llength $macros] macros instead of 19"
}

# Find one macro by master and name patterns
proc macro {master_name args} {
  foreach inst $::macros {
    set matched [expr {[[$inst getMaster] getName] eq $master_name}]
    foreach pattern $args {
      if {![regexp $pattern [$inst getName]]} {
        set matched 0
      }
    }
    if {$matched} {
      return $inst
    }
  }
  fail "no $master_name matches {$args}"
  return ""
}

set north [list [macro fakeram_256x128 {replay_buffer}]]
set south [list [macro fakeram_256x64 {lane\W*1\W} {port_table}]]
set upper_table [macro fakeram_256x64 {lane\W*0\W} {port_table}]
for {set bank 0} {$bank < 8} {incr bank} {
  lappend north [macro fakeram_256x128 {lane\W*0\W} "orphan\\w*\\W+$bank\\W"]
  lappend south [macro fakeram_256x128 {lane\W*1\W} "orphan\\w*\\W+$bank\\W"]
}
set strip [expr {round([setting STRIP_HEIGHT] * $dbu)}]
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]

if {"" ni [concat $north $south $upper_table]} {
  # Rows: one height each, west to east, the strips left free
  foreach row [list $north $south] name {north south} {
    set previous ""
    foreach inst $row {
      set box [$inst getBBox]
      if {[$box yMin] != [[[lindex $row 0] getBBox] yMin]} {
        fail "[$inst getName] is out of the $name row"
      }
      if {$previous ne "" && [$box xMin] < [[$previous getBBox] xMax]} {
        fail "[$inst getName] is not east of [$previous getName]"
      }
      set previous $inst
    }
  }
  if {[[[lindex $north 0] getBBox] yMax] > [$core yMax] - $strip} {
    fail "the north row reaches into the north strip"
  }
  if {[[[lindex $south 0] getBBox] yMin] < [$core yMin] + $strip} {
    fail "the south row reaches into the south strip"
  }
  if {[[[lindex $north 0] getBBox] yMin] <= [[$upper_table getBBox] yMax]} {
    fail "the north row does not stand above the south row"
  }
  if {[[$upper_table getBBox] xMin] != [[[lindex $south 0] getBBox] xMin] ||
      [[$upper_table getBBox] yMin] != [[[lindex $south 0] getBBox] yMax]} {
    fail "the logical-port tables are not stacked, lane 0 on lane 1"
  }

  # Orientation: single macros and even banks pins east, odd banks pins west
  foreach inst [concat $north $south $upper_table] {
    set expected [expr {[regexp {orphan\w*\W+([1357])\W} [$inst getName]] ? "R0" : "MY"}]
    if {[$inst getOrient] ne $expected} {
      fail "[$inst getName] is [$inst getOrient], the plan asks for $expected"
    }
  }

  # Facing pairs around a channel of about 10 um, the middle pairs back to back near the middle
  foreach row [list $north $south] name {north south} {
    for {set pair 0} {$pair < 4} {incr pair} {
      set west [lindex $row [expr {2 * $pair + 1}]]
      set east [lindex $row [expr {2 * $pair + 2}]]
      set channel [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($dbu)}]
      if {$channel < 8 || $channel > 12} {
        fail [format "%s row pair %d has a channel of %.2f um" $name $pair $channel]
      }
    }
    set boundary [[[lindex $row 4] getBBox] xMax]
    if {abs([[[lindex $row 5] getBBox] xMin] - $boundary) > 0.5 * $dbu} {
      fail "$name row: banks 3 and 4 do not stand back to back"
    }
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    if {abs($boundary - $middle) > 0.1 * [$core dx]} {
      fail [format "%s row: the middle pairs meet %.1f um from the middle of the core" $name \
        [expr {abs($boundary - $middle) / double($dbu)}]]
    }
  }
  pass "macro rows, orientations and channels checked"
}

# Macros legal: fixed, inside the core, pins on M4 tracks, no overlap
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  if {[$box yMin] % 48 != 0} {
    fail "[$inst getName] puts its pins off the M4 tracks"
  }
}

# Keep-outs: no standard cell on a macro or its halo
puts "check_floorplan: keep-outs"
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMin] < [$keepout xMax] + $halo_x && [$keepout xMin] - $halo_x < [$box xMax] &&
        [$box yMin] < [$keepout yMax] + $halo_y && [$keepout yMin] - $halo_y < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] stands on [$macro getName] or its halo"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no standard cell on a macro or its halo"
}

# Pass-through stages in their strips, beyond the macro rows
set north_strip [expr {[$core yMax] - $strip}]
set south_strip [expr {[$core yMin] + $strip}]
if {"" ni [concat $north $south]} {
  set north_strip [[[lindex $north 0] getBBox] yMax]
  set south_strip [[[lindex $south 0] getBBox] yMin]
}
foreach pattern {pass_in* pass_out*} {
  set registers {}
  foreach port [$block getBTerms] {
    if {[string match $pattern [$port getName]] && [$port getNet] ne "NULL"} {
      lappend registers {*}[net_registers [$port getNet] [$port getIoType] 3]
    }
  }
  set outside 0
  foreach inst [lsort -unique $registers] {
    set box [$inst getBBox]
    if {$pattern eq "pass_in*" ? [$box yMin] < $north_strip : [$box yMax] > $south_strip} {
      incr outside
    }
  }
  if {[llength $registers] == 0} {
    fail "no register behind the $pattern ports"
  } elseif {$outside > 0} {
    fail "$outside registers behind $pattern lie outside their strip"
  } else {
    pass "[llength [lsort -unique $registers]] registers behind $pattern in their strip"
  }
}

# Pins on their edges and layers
puts "check_floorplan: pins"
set edges {
  desc0_* west desc1_* west desc_slot_req west learn_* west link_* west
  dec0_* east dec1_* east
  pass_in* north tx_* north
  pass_out* south rx_* south clk south rst_n south scan_* south
}
set misplaced 0
set pass_in_span {}
set pass_out_span {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getNet] ne "NULL" && [[$port getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern edge} $edges {
    if {$expected eq "" && [string match $pattern $name]} {
      set expected $edge
    }
  }
  set pins [$port getBPins]
  if {[llength $pins] == 0 || [llength [[lindex $pins 0] getBoxes]] == 0} {
    fail "$name is not placed"
    incr misplaced
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$shape getTechLayer]
  if {[$shape xMin] == [$die xMin]} {
    set edge west
  } elseif {[$shape xMax] == [$die xMax]} {
    set edge east
  } elseif {[$shape yMax] == [$die yMax]} {
    set edge north
  } elseif {[$shape yMin] == [$die yMin]} {
    set edge south
  } else {
    set edge inside
  }
  set direction [expr {$edge in {west east} ? "HORIZONTAL" : "VERTICAL"}]
  if {$edge ne $expected} {
    incr misplaced
    if {$misplaced <= 10} {
      fail "$name is on the $edge edge, the plan puts it $expected"
    }
  } elseif {[$layer getDirection] ne $direction || [$layer getRoutingLevel] > 7} {
    incr misplaced
    if {$misplaced <= 10} {
      fail "$name is on [$layer getName], not a $direction layer up to M7"
    }
  }
  if {[string match pass_in* $name]} {
    lappend pass_in_span [$shape xMin]
  }
  if {[string match pass_out* $name]} {
    lappend pass_out_span [$shape xMin]
  }
  if {$name eq "clk" && abs(([$shape xMin] + [$shape xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2) > 10 * $dbu} {
    fail "clk is not in the middle of the south edge"
  }
}
if {$misplaced == 0} {
  pass "[llength [$block getBTerms]] pins on their edges and layers"
}
foreach name {pass_in pass_out} {
  set span [set ${name}_span]
  if {[llength $span] > 0} {
    set width [expr {([tcl::mathfunc::max {*}$span] - [tcl::mathfunc::min {*}$span]) / double($dbu)}]
    if {$width > 70} {
      fail [format "%s spans %.1f um, more than about 60" $name $width]
    } else {
      pass [format "%s spans %.1f um" $name $width]
    }
  }
}

# Supply shapes: straps only on M1, M2 (followpins), M8 and M9
puts "check_floorplan: supply layers"
set straps 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level >= 3 && $level <= 7 && max([$box getDX], [$box getDY]) > 2 * $dbu} {
        incr straps
        if {$straps <= 5} {
          fail "[$net getName] has a strap on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
if {$straps == 0} {
  pass "no supply strap on M3 to M7"
}

# Scan: every flop a scan flop, 8 chains balanced within one flop and stitched as listed
puts "check_floorplan: scan chains in $chains_path"
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set scan_flops [$inst getName] $inst
  } elseif {[string match DFF* $master]} {
    fail "[$inst getName] is a $master, not a scan flop"
  }
}
set chains {}
if {[catch {open $chains_path} file]} {
  fail "no chain list: $file"
} else {
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match chain* $line]} {
      continue
    }
    lassign [split $line "\t"] chain position name
    dict lappend chains $chain $name
  }
  close $file
}
set lengths {}
dict for {chain names} $chains {
  lappend lengths [llength $names]
}
set lengths [lsort -integer $lengths]
if {[dict size $chains] != 8} {
  fail "[dict size $chains] chains instead of 8"
} elseif {[lindex $lengths end] - [lindex $lengths 0] > 1} {
  fail "chains of [lindex $lengths 0] to [lindex $lengths end] flops, not balanced within one"
} else {
  pass "8 chains of [lindex $lengths 0] to [lindex $lengths end] flops"
}
set listed [expr {[llength $lengths] ? [tcl::mathop::+ {*}$lengths] : 0}]
if {$listed != [dict size $scan_flops]} {
  fail "the chains list $listed flops, the layout holds [dict size $scan_flops] scan flops"
}
set breaks 0
dict for {chain names} $chains {
  set expected "scan_in\[$chain\]"
  foreach name $names {
    if {![dict exists $scan_flops $name]} {
      incr breaks
      fail "chain $chain lists $name, which is no scan flop"
      continue
    }
    set flop [dict get $scan_flops $name]
    set source [net_source [[$flop findITerm SI] getNet]]
    if {$source ne $expected} {
      incr breaks
      if {$breaks <= 5} {
        fail "chain $chain: $name/SI comes from $source, not $expected"
      }
    }
    if {[net_source [[$flop findITerm SE] getNet]] ne "scan_en"} {
      incr breaks
      if {$breaks <= 5} {
        fail "$name/SE is not driven by scan_en"
      }
    }
    set expected "$name/QN"
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$out_port eq "NULL" || [net_source [$out_port getNet]] ne $expected} {
    incr breaks
    fail "chain $chain does not end on scan_out\[$chain\]"
  }
}
if {$breaks == 0 && [dict size $chains] > 0} {
  pass "every chain runs from scan_in to scan_out as listed, with SE on scan_en"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all targets met"
