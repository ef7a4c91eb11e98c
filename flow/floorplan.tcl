# Outline of the scan netlist

# Replace the flops first, so that the core is sized with the scan flops in it
source [file join [file dirname [info script]] scan_replace.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the standard-cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the core frozen at RTL freeze
# The first netlist sized it at OUTLINE_UTILIZATION and OUTLINE_ASPECT_RATIO (width in steps of
# 0.432 um, 8 sites and 9 M4 tracks, height in row pairs of 0.54 um). Later netlists keep it.
lassign $::env(OUTLINE_CORE) width height
set sized_area [expr {($cell_area + $macro_area) / ($::env(OUTLINE_UTILIZATION) / 100.0)}]
set sized_width [expr {round(sqrt($sized_area / $::env(OUTLINE_ASPECT_RATIO)) / 0.432) * 0.432}]
utl::info FLW 713 [format "This netlist at %s%% would size a core %.3f um wide, the frozen core is %.3f um." \
  $::env(OUTLINE_UTILIZATION) $sized_width $width]

# Frame the core with the margin
set margin $::env(OUTLINE_MARGIN)
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]

utl::info FLW 710 [format "Standard cells %.1f um2, macros %.1f um2." $cell_area $macro_area]
utl::info FLW 711 [format "Core %.3f x %.3f um (aspect %.3f), die %.3f x %.3f um." \
  $width $height [expr {$height / $width}] $die_width $die_height]
utl::info FLW 712 [format "Utilization %.2f%% of the core." [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
