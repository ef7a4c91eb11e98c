# ECO with new cells on the routed database
#
# Gives the late port-register leaves their fast buffer back (flow/eco_window.tcl), moves up the
# first buffer of SRAM clock pins that lead by too little (flow/eco_sram_lead.tcl), repairs hold
# and slew on the ECO's extraction, places the new and resized cells, and routes
# their nets with every other wire held, or the whole design again when they are many.
# flow/eco_repair.tcl then checks and repairs around the routed nets, and flow/eco_final.tcl
# fills and extracts.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_apply.odb 5_1_grt.sdc
set block [ord::get_db_block]
set start [clock seconds]

proc eco_report {label} {
  puts "eco_route: $label, [expr {[clock seconds] - $::start}] s"
  foreach corner {slow fast} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    puts [format "eco_route: %-5s setup %7.1f ps, hold %7.1f ps" $corner $setup $hold]
  }
  report_checks -path_delay min -scenes fast -slack_max 0 -group_path_count 40 -format end
}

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

# Time on the routed wires at both corners
# flow/eco.tcl extracted the same wires before the swaps. An extraction here would strip the
# wires of their patches (20,870 minimum-area misses on M2 in a trial), so it waits until the
# database is written.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
eco_report before

# Record the cells as they stand
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair hold with delay cells
# The margins cover the few ps between this extraction and sign-off's, and the setup margin keeps
# the hold cells from taking back what flow/eco.tcl repaired. HB cells are freed as in the clock
# tree stage. Filler cells go first, so that new cells find free sites.
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Give the late port-register leaves back their fast buffer before hold repair sees their arrivals
# The window pairs the latest port register with the earliest, and the 5% derates add about 28 ps
# to the spread of midway arrivals (runs/ct3.rst), so with the early end near -10 ps the late end
# must stay well under +22 ps for the 60 ps limit. A leaf that the tree stage delayed and that
# comes more than 12 ps after the mean here loses 5 to 8 ps with BUFx12f and stays after the
# early end.
source [file dirname [info script]]/eco_window.tcl
duffel_eco_late_leaves 12.0 1

# Move up the first buffer of SRAM clock pins that lead the register mean by under 20 ps
# Their nets are routed again with the changed cells' nets below.
source [file dirname [info script]]/eco_sram_lead.tcl
set lifted_nets [duffel_eco_sram_lift 20.0 40.0 10.0 1]

unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}]
repair_timing -hold -hold_margin 5 -setup_margin 10 -skip_pin_swap -skip_gate_cloning -max_buffer_percent 1 -verbose

# Size up the buffers that drive pins near the slew limit
# flow/eco.tcl already swapped them for SLVT. Sign-off's extraction reads a few percent above
# this one, so each buffer that still drives a pin over 304 ps (5% inside the 320 ps limit)
# takes the next drive strength that is at least half again as strong.
set buffer_drives {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
set_max_transition 304 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set resized 0
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    if {![regexp {^BUFx([0-9]+f?)_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> drive flavor]} {
      puts "eco_route: [get_full_name $pin] over 304 ps, driven by [get_property $cell ref_name], left as it is"
      continue
    }
    set strength [string trimright $drive f]
    foreach bigger $buffer_drives {
      if {[string trimright $bigger f] >= 1.5 * $strength} {
        replace_cell $cell [lindex [get_lib_cells */BUFx${bigger}_ASAP7_75t_$flavor] 0]
        puts "eco_route: [get_full_name $cell] from BUFx$drive to BUFx$bigger for [get_full_name $pin]"
        incr resized
        break
      }
    }
  }
}
puts "eco_route: $resized buffers sized up for slew"

# Place the new and resized cells with every other cell locked
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Strip the nets on changed cells of their wires
set dirty [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set dirty [$net getName] $net
  }
}
foreach name $lifted_nets {
  dict set dirty $name [$block findNet $name]
}
foreach net [dict values $dirty] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco_route: [llength $changed] new or changed cells, [dict size $dirty] nets to route again"
global_route -end_incremental

source [file dirname [info script]]/eco_route_common.tcl

# Keep every net's guides for the repair rounds, which route held nets again
write_guides $::env(RESULTS_DIR)/5_6_eco.guide

# Route the changed nets among held wires, or the whole design again
# With every other wire held, the router cannot move a neighbour out of the way. That routed the
# 95 nets of release 1.1's ECO clean, but not run r9's 619 or run r10's 745, whose markers stopped
# falling at about 700 after 17 passes; and freeing the neighbours' wires as well (3,670 nets in
# r10) ran out of memory. Above 200 nets, every signal wire is therefore taken off and
# the whole design is routed again from its guides, as in the route stage and with its settings.
# The guides are those of the route stage, with the changed nets' guides from the incremental
# global route above, so the unchanged nets mostly take their old tracks. The nets that the
# route's last markers name go to the repair rounds.
set held_limit 200
if {[dict size $dirty] <= $held_limit} {
  set routed [route_unwired first]
} else {
  set stripped 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
  puts "eco_route: first: [dict size $dirty] nets over $held_limit, every wire taken off\
    ($stripped nets), the whole design routed from its guides, [expr {[clock seconds] - $::start}] s"
  set report $::env(REPORTS_DIR)/5_6_eco_route_drc_first.rpt
  file delete $report
  set end_iteration 64
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    set end_iteration $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route -output_drc $report -or_seed $::env(OR_SEED) -droute_end_iter $end_iteration -verbose 1
  puts "eco_route: first: routed, [expr {[clock seconds] - $::start}] s"
  if {![file exists $report]} { error "eco_route: the whole route wrote no $report" }
  set routed {}
  set file [open $report r]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || $net in $routed} continue
      lappend routed $net
    }
  }
  close $file
  puts "eco_route: first: [llength $routed] nets named by the route's last markers"
}
write_net_names $routed $::env(RESULTS_DIR)/5_6_eco_nets_0.txt
write_db $::env(RESULTS_DIR)/5_6_eco_routed_0.odb
