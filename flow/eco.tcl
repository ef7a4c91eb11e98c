# ECO on the routed database: setup and slew repair by threshold-voltage swaps alone
#
# Sign-off of run r5 found 13 pass_in paths short of setup at the slow corner, which the repair
# on global-route parasitics had not seen. This step times the routed design on its own
# extracted parasitics and repairs setup and slew only by swapping cells for faster flavors of
# the same footprint, which leaves every pin and wire where it is, so nothing is routed again.
#
# In this session the swaps run through the global router's callbacks, which take the wires of
# the swapped cells' nets. So the resizer only decides here: the swaps are written to
# 5_4_eco_swaps.tsv, and flow/eco_apply.tcl makes them on the routed database in a session of
# its own, where a swap keeps the wires.
#
# Repair that needs new cells follows in flow/eco_route.tcl, which routes only the nets on them.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_route_noeco.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Constraints against the built tree, as sign-off reads them
set ::clock_tree_built 1
source $::env(DUFFEL_SDC)
set_propagated_clock [all_clocks]

# Drop the clock tree stage's extra hold margin at the SRAM clock pins
# Its 28 ps served the repair on estimates. On extracted wires the constraints' own 8 ps holds,
# as in sign-off, so that the ECO repairs real misses only.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_clock_pins [sta::find_pin "[$inst getName]/clk"]
  }
}
unset_clock_uncertainty -hold $sram_clock_pins

# Parasitics extracted from the routed wires, at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
puts "eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Instances as they stand
set before [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [list [$inst getLocation] [$master getWidth] [$master getHeight] \
    [$master getName]]
}

# The resizer's swaps reach the global router's callbacks, which crash without its grid in the
# session (signal 11 in GlobalRouter::addDirtyNet). The incremental mode is started for them and
# never ended: ending it routes the dirty nets again and takes their detailed wires, which left
# 134 nets open in a trial. Even without the end, the swapped cells' nets lost their wires.
global_route -start_incremental

# Repair setup to 10 ps on this extraction
# Sign-off's extraction read the pass_in paths 4.2 ps worse than this one in the release run of
# commit 1725cb3 (-2.3 ps there at pass_in[526] against +1.9 ps here), and 12 ps better in run r8.
repair_timing -setup -setup_margin 10 -match_cell_footprint -skip_pin_swap -skip_gate_cloning \
  -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp -verbose

# Swap the drivers of pins near the slew limit for SLVT
# Run r6 ended with one pass-through pin at 324 ps against the 320 ps limit at the slow corner,
# and sign-off's extraction differs from this one by a few ps, so every pin over 304 ps (5%
# inside) counts. A swap that takes a hold path through the driver below 5 ps, or below where
# it stood if that was less, is undone.
set_max_transition 304 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_swaps 0
set drivers {}
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    if {[get_full_name $driver] ni $drivers} { lappend drivers [get_full_name $driver] }
  }
}
foreach driver_name $drivers {
  set driver [get_pins $driver_name]
  set cell [get_cells -of_objects $driver]
  set old [get_property $cell ref_name]
  if {![regsub {_ASAP7_75t_[LR]$} $old {_ASAP7_75t_SL} new]} continue
  set faster [lindex [get_lib_cells -quiet */$new] 0]
  if {$faster eq ""} continue
  set hold_before [get_property $driver slack_min]
  replace_cell $cell $faster
  set hold_after [get_property $driver slack_min]
  if {$hold_after < min($hold_before, 5.0)} {
    replace_cell $cell [lindex [get_lib_cells */$old] 0]
    puts [format "eco: %s kept as %s, hold %.1f ps as %s" [get_full_name $cell] $old $hold_after $new]
  } else {
    incr slew_swaps
  }
}
puts "eco: [llength $drivers] drivers of pins over 304 ps, $slew_swaps swapped for SLVT"

# Every instance must stand where it stood, in a master of the same size
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $before $name]} { error "eco: $name is new; the ECO adds no cell" }
  lassign [dict get $before $name] location width height old_master
  if {[$inst getLocation] ne $location || [$master getWidth] != $width || [$master getHeight] != $height} {
    error "eco: $name moved or changed size"
  }
  if {[$master getName] ne $old_master} { lappend swaps [list $name $old_master [$master getName]] }
}
if {[llength [$block getInsts]] != [dict size $before]} { error "eco: instances were removed" }

puts "eco: after, [llength $swaps] swaps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set out [open $::env(RESULTS_DIR)/5_4_eco_swaps.tsv w]
puts $out "instance\tfrom\tto"
foreach swap $swaps { puts $out [join $swap \t] }
close $out
