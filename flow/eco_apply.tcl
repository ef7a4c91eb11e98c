# Apply the ECO's swaps (5_4_eco_swaps.tsv from flow/eco.tcl) to the routed database
#
# A session that only reads the database has none of the global router's callbacks, so a swap
# keeps every wire. Each swap must name a cell in the master it came from, and every net that
# had a wire must still have it afterwards.

read_db $::env(RESULTS_DIR)/5_3_route_noeco.odb
set db [ord::get_db]
set block [ord::get_db_block]

set wired {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { lappend wired $net }
}

set file [open $::env(RESULTS_DIR)/5_4_eco_swaps.tsv]
gets $file header
if {$header ne "instance\tfrom\tto"} { error "eco_apply: 5_4_eco_swaps.tsv has no header" }
set count 0
while {[gets $file line] >= 0} {
  lassign [split $line \t] name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_apply: no instance $name" }
  if {[[$inst getMaster] getName] ne $from} { error "eco_apply: $name is no $from" }
  set master [$db findMaster $to]
  if {$master eq "NULL"} { error "eco_apply: no master $to" }
  if {![$inst swapMaster $master]} { error "eco_apply: $name could not become $to" }
  incr count
}
close $file

foreach net $wired {
  if {[$net getWire] eq "NULL"} { error "eco_apply: [$net getName] lost its wire" }
}
puts "eco_apply: $count swaps, [llength $wired] routed nets kept their wires"
write_db $::env(RESULTS_DIR)/5_5_eco_apply.odb
