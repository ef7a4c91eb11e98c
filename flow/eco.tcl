# ECO on the routed database: setup repair by threshold-voltage swaps alone
#
# Sign-off of run r5 found 13 pass_in paths short of setup at the slow corner, which the repair
# on global-route parasitics had not seen. This step times the routed design on its own
# extracted parasitics and repairs setup only by swapping cells for faster flavors of the same
# footprint, which leaves every pin and wire where it is, so nothing is routed again.
#
# In this session the swaps run through the global router's callbacks, which take the wires of
# the swapped cells' nets. So the resizer only decides here: the swaps are written to
# 5_4_eco_swaps.tsv, and flow/eco_apply.tcl makes them on the routed database in a session of
# its own, where a swap keeps the wires.
#
# A first version also repaired slew and hold with new buffers and routed the changed nets
# again (663 nets without wires). Its detailed routing reached 1.75 million violations halfway
# through the first pass and was stopped; repair that needs routing waits for an ECO that keeps
# the other nets' routes (runs/r5.rst).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_route_noeco.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Constraints against the built tree, as sign-off reads them
set ::clock_tree_built 1
source $::env(DUFFEL_SDC)
set_propagated_clock [all_clocks]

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
repair_timing -setup -setup_margin 0 -match_cell_footprint -skip_pin_swap -skip_gate_cloning \
  -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp -verbose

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
