# ECO route: procedures of the first routing and of the repair rounds
#
# The router reads the design once a session, at its first command, and does not see later
# changes to the database. Every routing and every check therefore runs in a session of its own.

# Hold every other wire as routing obstructions
# Every routed net still carries its guides from global routing, and given those, detailed
# routing assigns tracks to every net and routes the whole design again over the existing wires.
# Without the guides, its first pass still rips up and routes every net in each window again
# (13 GB within two minutes in a trial). So for the time of the routing each other wire is
# detached from its net and copied as obstructions, and that net has no guides. Held as special
# nets instead, the wires crashed the router as it wrote its access points (signal 11). Every net
# without a wire is routed, which takes in a net whose buffer the resizer added and took out again.

# Route every net without a wire, with every other wire held as obstructions
# Returns the nets that it routed.
proc route_unwired {label} {
  if {![info exists ::start]} { set ::start [clock seconds] }
  set block [ord::get_db_block]
  set held {}
  set obstructions {}
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      if {[llength [$net getGuides]] == 0} { error "eco_route: [$net getName] has neither wire nor guides" }
      lappend unrouted $net
      continue
    }
    $net clearGuides
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          lappend obstructions [odb::dbObstruction_create $block [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          lappend obstructions [odb::dbObstruction_create $block [$box getTechLayer] \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
    $wire detach
    lappend held [list $net $wire]
  }
  puts "eco_route: $label: [llength $held] nets held as [llength $obstructions] obstructions,\
    [llength $unrouted] to route, [expr {[clock seconds] - $::start}] s"

  if {[llength $unrouted] > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_6_eco_route_drc_$label.rpt \
      -or_seed $::env(OR_SEED) -verbose 1
    puts "eco_route: $label: routed, [expr {[clock seconds] - $::start}] s"
  }

  # Give the held nets their own wires back
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set rewired 0
  foreach entry $held {
    lassign $entry net wire
    if {[$net getWire] ne "NULL"} {
      incr rewired
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
  }
  if {$rewired > 0} { error "eco_route: detailed routing wired $rewired held nets" }
  return $unrouted
}

# The boxes that a list of nets' wires cover, each grown by a margin and overlapping ones merged
proc wire_boxes {nets margin} {
  set boxes {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set x1 ""
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {$x1 eq ""} {
          lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
        } else {
          set x1 [expr {min($x1, [$shape xMin])}]
          set y1 [expr {min($y1, [$shape yMin])}]
          set x2 [expr {max($x2, [$shape xMax])}]
          set y2 [expr {max($y2, [$shape yMax])}]
        }
      }
    }
    if {$x1 ne ""} {
      lappend boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
        [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    }
  }
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box a1 b1 a2 b2
      set joined 0
      set index 0
      foreach other $result {
        lassign $other c1 d1 c2 d2
        if {$a1 <= $c2 && $c1 <= $a2 && $b1 <= $d2 && $d1 <= $b2} {
          lset result $index [list [expr {min($a1, $c1)}] [expr {min($b1, $d1)}] \
            [expr {max($a2, $c2)}] [expr {max($b2, $d2)}]]
          set joined 1
          set merged 1
          break
        }
        incr index
      }
      if {!$joined} { lappend result $box }
    }
    set boxes $result
  }
  return $boxes
}

# Check the design rules around a list of nets' wires, and return the markers that name one of them
# Each marker is a list of its type, its layer, its box and the nets that it names. The held
# wires are back on their nets here, so the checker sees every neighbour as a net. In a box, the
# checker also reports markers on wires that it cuts at its own tile edges (83 in one box of the
# first trial on this design, 59 of them end-of-line keep-outs of single held nets, lined up at
# x = 103.752 um on M3 and y = 103.752 um on M2), so only markers that name a net of the list
# count.
proc check_around {nets label} {
  if {![info exists ::start]} { set ::start [clock seconds] }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set markers {}
  set others 0
  set index 0
  set listed {}
  foreach net $nets { dict set listed [$net getName] 1 }
  set boxes [wire_boxes $nets [expr {2 * $dbu}]]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set report $::env(REPORTS_DIR)/5_6_eco_route_check_${label}_$index.rpt
    file delete $report
    drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $report -marker_name eco_route_$label
    if {![file exists $report]} { error "eco_route: the check around the ECO's nets wrote no $report" }
    set file [open $report r]
    set lines [split [read $file] \n]
    close $file
    set marker {}
    foreach line $lines {
      set line [string trim $line]
      if {$line eq ""} continue
      if {[regexp {^violation type:\s*(.+)$} $line -> type]} {
        if {$marker ne ""} { lappend markers $marker }
        set marker [list $type "" "" {}]
      } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
        if {$marker eq ""} { error "eco_route: $report: sources before a violation type: $line" }
        set names {}
        foreach source [regexp -all -inline {\S+} $sources] {
          if {[regexp {^net:(.+)$} $source -> name]} {
            lappend names $name
          } elseif {[regexp {^iterm:(.+)/([^/]+)$} $source -> inst_name term_name]} {
            set iterm [[$block findInst $inst_name] findITerm $term_name]
            if {[$iterm getNet] ne "NULL"} { lappend names [[$iterm getNet] getName] }
          }
        }
        lset marker 3 $names
      } elseif {[regexp {^bbox\s*=\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*on Layer\s*(\S+)} \
          $line -> bx1 by1 bx2 by2 layer]} {
        if {$marker eq ""} { error "eco_route: $report: a box before a violation type: $line" }
        lset marker 1 $layer
        lset marker 2 [list $bx1 $by1 $bx2 $by2]
      } elseif {![regexp {^(congestion information|Total Violations|Violations)} $line]} {
        error "eco_route: $report: a line that is not read: $line"
      }
    }
    if {$marker ne ""} { lappend markers $marker }
    incr index
  }
  set found $markers
  set markers {}
  foreach marker $found {
    set ours 0
    foreach name [lindex $marker 3] {
      if {[dict exists $listed $name]} { set ours 1 }
    }
    if {$ours} { lappend markers $marker } else { incr others }
  }
  # Drop the checker's markers from the database
  set category [$block findMarkerCategory eco_route_$label]
  if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
  puts "eco_route: $label: [llength $markers] markers on [llength $nets] nets in [llength $boxes]\
    boxes, $others others left out, [expr {[clock seconds] - $::start}] s"
  foreach marker $markers {
    lassign $marker type layer box names
    puts "eco_route: $label: $type on $layer at $box, nets $names"
  }
  return $markers
}

# Write the nets that a routing round routed, one name a line
proc write_net_names {nets file_name} {
  set file [open $file_name w]
  foreach net $nets { puts $file [$net getName] }
  close $file
}

# Read them back
proc read_net_names {file_name} {
  set block [ord::get_db_block]
  set file [open $file_name r]
  set nets {}
  foreach name [split [string trim [read $file]] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_route: $file_name names $name, which is not a net" }
    lappend nets $net
  }
  close $file
  return $nets
}
