# ECO route, last step: fill, supplies, the routed database and its extraction

source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
load_design 5_6_eco_routed_$round.odb 5_1_grt.sdc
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

# Constraints against the built tree, as sign-off reads them, with the SRAM clock pins' hold
# uncertainty dropped as in flow/eco_route.tcl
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

# Every net with two pins or more must have a wire
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend open [$net getName] }
}
if {[llength $open] > 0} { error "eco_route: [llength $open] nets without wires: [lrange $open 0 9]" }

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_6_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_6_eco.spef
}
eco_report after
