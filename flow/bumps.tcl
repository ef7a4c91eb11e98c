# Bump feed points for sign-off

# Each rail has a bump every 50 um in x and y, the two rails interleaved on a 25 um lattice
# (each VSS bump at the centre of four VDD bumps). The lattice is centred on the die, so that the
# outer bumps stand as far from the left as from the right edge, and from the bottom as from the
# top: with the lattice started at the die's corner (run r5), VSS had its outer bumps 50 um from
# the south and west edges, and its drop reached 3.16% at the south-west SRAMs. A bump feeds the
# M9 straps of its rail under its 16 um pad at four points along each strap.
set pitch 50.0
set pad 16.0
read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

set output [open $::env(BUMPS_TOML) w]
puts $output "# Bump feed points, written by flow/bumps.tcl from the M9 straps of the floorplan"
puts $output "\[power\]"
# The lattice: as many points at 25 um as fit with at least 12.5 um to each edge, centred
set step [expr {$pitch / 2}]
set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set columns [expr {int(floor(($die_width - $step) / $step)) + 1}]
set rows [expr {int(floor(($die_height - $step) / $step)) + 1}]
set x0 [expr {[$die xMin] / double($dbu) + ($die_width - ($columns - 1) * $step) / 2}]
set y0 [expr {[$die yMin] / double($dbu) + ($die_height - ($rows - 1) * $step) / 2}]
puts [format "bumps: lattice %d x %d at %.1f um, first point (%.2f, %.2f) um" $columns $rows $step $x0 $y0]
# The rail on the even points gets the outer bumps, next to the edges.
if {[info exists ::env(BUMPS_OUTER_RAIL)]} {
  set outer $::env(BUMPS_OUTER_RAIL)
} else {
  set outer VSS
}
foreach net {VDD VSS} {
  set parity [expr {$net eq $outer ? 0 : 1}]
  set xs {}
  for {set i $parity} {$i < $columns} {incr i 2} { lappend xs [expr {$x0 + $i * $step}] }
  set ys {}
  for {set j $parity} {$j < $rows} {incr j 2} { lappend ys [expr {$y0 + $j * $step}] }

  # Collect the M9 straps of the rail
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }

  # Put feed points on the straps under each pad
  set points {}
  foreach x $xs {
    foreach y $ys {
      foreach strap $straps {
        lassign $strap left right bottom top
        if {$right < $x - $pad / 2 || $left > $x + $pad / 2} {
          continue
        }
        set along [expr {(max($left, $x - $pad / 2) + min($right, $x + $pad / 2)) / 2}]
        foreach offset {-6 -2 2 6} {
          set point_y [expr {$y + $offset}]
          if {$point_y > $bottom && $point_y < $top} {
            lappend points [format {["M9", %.3f, %.3f]} $along $point_y]
          }
        }
      }
    }
  }
  puts $output "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts "$net: [llength $xs] x [llength $ys] bumps, [llength $points] feed points"
}
close $output
