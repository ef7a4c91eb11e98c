# Outline from the scan netlist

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

# Size the core at the target utilization and aspect ratio
# Width steps by 0.432 um (8 sites, 9 M4 tracks) and height by 0.54 um (a row pair).
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set aspect $::env(OUTLINE_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {round(sqrt($core_area / $aspect) / 0.432) * 0.432}]
set height [expr {round($width * $aspect / 0.54) * 0.54}]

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
