# Bump feed points for sign-off

# Each rail has a bump every 50 um in x and y, VSS offset by 25 um in both from VDD. A bump
# feeds the M9 straps of its rail under its 16 um pad at four points along each strap.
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
foreach net {VDD VSS} start {25.0 50.0} {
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
  for {set x $start} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + $pitch}]} {
    for {set y $start} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $pitch}]} {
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
  puts "$net: [llength $points] feed points"
}
close $output
