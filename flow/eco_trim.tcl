# ECO trim: setup by flavour swaps on the ECO's routed wires
#
# The ECO stage repairs hold on its first extraction and estimates the new cells' wires from their
# placement. When it routes the whole design again, a new hold buffer's wire can come out longer
# than that estimate: in run r11 one pass_in path read -16.7 ps at SS on the ECO's own extraction
# (hold20866 into 7.5 fF). This stage swaps cells on such paths for faster flavours of the same
# footprint, so no wire moves and the ECO's extraction still holds.

source $::env(SCRIPTS_DIR)/load.tcl

# Rebuild the ECO's routed database from its last routing
# flow/eco_final.tcl filled the last routed database and wrote 5_route.odb. The same steps are
# taken here from that routing, so that this stage can run again on its own output.
set routings [lsort -dictionary [glob -nocomplain $::env(RESULTS_DIR)/5_6_eco_routed_*.odb]]
if {[llength $routings] == 0} { error "eco_trim: the ECO stage left no routed database" }
set routing [file tail [lindex $routings end]]
puts "eco_trim: reading $routing"
load_design $routing 5_1_grt.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Constraints against the built tree, as in flow/eco_final.tcl
set ::clock_tree_built 1
source $::env(DUFFEL_SDC)
set_propagated_clock [all_clocks]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_clock_pins [sta::find_pin "[$inst getName]/clk"]
  }
}
unset_clock_uncertainty -hold $sram_clock_pins

# Time on the ECO's extraction
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_6_eco.spef
}
set wired {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { lappend wired $net }
}

proc setup_slack {} { sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max] }
proc hold_slack {} { sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min] }
puts [format "eco_trim: before, setup %.1f ps at SS, hold %.1f ps at FF" [setup_slack] [hold_slack]]

# Swap the cells of each short path, slowest first
# A path counts when it is under 5 ps at SS, because sign-off's extraction has read pass_in paths
# up to 4.2 ps worse than the ECO's. Each cell takes LVT, then SLVT, until the path reaches 5 ps,
# as long as the path gains and the hold slack through the cell at FF stays at 5 ps or where it
# stood, if that was less. The paths are read before any swap, which invalidates them.
set margin 5.0
set short {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $margin] {
  set stages {}
  set last ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $last ne ""} {
      set cell [get_cells -of_objects $pin]
      lappend stages [list [get_full_name $cell] [get_full_name $pin] [expr {$arrival - $last}]]
    }
    set last $arrival
  }
  lappend short [list [get_full_name [get_property $path endpoint]] \
    [lsort -real -decreasing -index 2 $stages]]
}
puts "eco_trim: [llength $short] endpoints under $margin ps at SS"

set swaps {}
foreach entry $short {
  lassign $entry endpoint stages
  foreach stage $stages {
    lassign $stage name pin_name
    set inst [$block findInst $name]
    foreach flavour {L SL} {
      if {[get_property [get_pins $endpoint] slack_max] >= $margin} break
      set old [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_(R|L)$} $old "_ASAP7_75t_$flavour" new] || $new eq $old} continue
      set master [$db findMaster $new]
      if {$master eq "NULL"} continue
      set setup_before [get_property [get_pins $endpoint] slack_max]
      set hold_before [get_property [get_pins $pin_name] slack_min]
      if {![$inst swapMaster $master]} { error "eco_trim: $name could not become $new" }
      set setup_after [get_property [get_pins $endpoint] slack_max]
      set hold_after [get_property [get_pins $pin_name] slack_min]
      if {$setup_after <= $setup_before || $hold_after < min($hold_before, 5.0)} {
        $inst swapMaster [$db findMaster $old]
        puts [format "eco_trim: %s kept as %s, as %s setup %.1f and hold %.1f ps" $name $old $new \
          $setup_after $hold_after]
        break
      }
      lappend swaps [list $name $old $new]
      puts [format "eco_trim: %s from %s to %s for %s, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
        $name $old $new $endpoint $setup_before $setup_after $hold_before $hold_after]
    }
  }
  puts [format "eco_trim: %s at %.1f ps" $endpoint [get_property [get_pins $endpoint] slack_max]]
}

# Every net keeps its wire
foreach net $wired {
  if {[$net getWire] eq "NULL"} { error "eco_trim: [$net getName] lost its wire" }
}
puts [format "eco_trim: after, %d swaps, setup %.1f ps at SS, hold %.1f ps at FF" [llength $swaps] \
  [setup_slack] [hold_slack]]
report_checks -path_delay max -scenes slow -slack_max $margin -group_path_count 20 -format end
report_checks -path_delay min -scenes fast -slack_max 0 -group_path_count 20 -format end

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
set out [open $::env(RESULTS_DIR)/5_9_eco_trim_swaps.tsv w]
puts $out "instance\tfrom\tto"
foreach swap $swaps { puts $out [join $swap \t] }
close $out
