# Port timing of the routed block at one corner

source [file dirname [info script]]/handoff_check_common.tcl
set corner $::env(HANDOFF_CORNER)
need_file $database
need_file $parasitics

# Open the routed database with the hand-off parasitics
read_corner $corner
puts "handoff check: reading $database and $parasitics"
read_db $database
read_spef $parasitics

# Time every port against clk at its pin
set port_sdc $check/port_timing_$corner.sdc
write_port_sdc $views/${design}_func.sdc $port_sdc
puts "handoff check: reading $port_sdc"
set ::clock_tree_built 1
read_sdc $port_sdc
set_propagated_clock [all_clocks]
set rows [measure_ports]
write_rows $check/block_$corner.tsv $rows
set timed [llength [lsearch -all -inline -not -index 2 $rows -]]
puts "handoff check: $corner block, [llength $rows] ports, $timed timed, written to\
  $check/block_$corner.tsv"
