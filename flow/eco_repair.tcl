# ECO route, repair round ECO_ROUND: check around the last round's nets, or route the nets named
#
# The router does not apply the end-of-line keep-out against obstructions, so a wire that
# flow/eco_route.tcl routes can end too near a held one (7 markers on M3 and M5 in the clean build
# of release 1.0). ECO_STEP=check reads the database that round ECO_ROUND - 1 wrote, with the
# held wires back on their nets, checks the rules around each net that the round routed, and
# writes the nets that the markers name. ECO_STEP=route strips those nets of their wires, gives
# them their guides back, and routes them with every other wire held. A marker that names no
# net is left for sign-off's routing check.

source [file dirname [info script]]/eco_route_common.tcl
set round $::env(ECO_ROUND)
set results $::env(RESULTS_DIR)
set last [expr {$round - 1}]
read_db $results/5_6_eco_routed_$last.odb
set block [ord::get_db_block]

switch -- $::env(ECO_STEP) {
  check {
    set markers [check_around [read_net_names $results/5_6_eco_nets_$last.txt] check$round]
    set names {}
    foreach marker $markers {
      foreach name [lindex $marker 3] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {$name ni $names} { lappend names $name }
      }
    }
    if {[llength $markers] > 0 && [llength $names] == 0} {
      puts "eco_route: round $round: no marker names a net that can be routed again"
    }
    set file [open $results/5_6_eco_repair_$round.txt w]
    foreach name $names { puts $file $name }
    close $file
    puts "eco_route: round $round: [llength $markers] markers, [llength $names] nets to route again"
  }
  route {
    set nets [read_net_names $results/5_6_eco_repair_$round.txt]
    read_guides $results/5_6_eco.guide
    foreach net $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      if {[llength [$net getGuides]] == 0} { error "eco_route: [$net getName] has no guides" }
    }
    set routed [route_unwired repair$round]
    write_net_names $routed $results/5_6_eco_nets_$round.txt
    write_db $results/5_6_eco_routed_$round.odb
  }
  default { error "eco_route: ECO_STEP is '$::env(ECO_STEP)', not check or route" }
}
