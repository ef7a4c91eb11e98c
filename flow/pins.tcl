# Pins by edge and interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set middle [expr {[$core yMin] + [$core dy] / 2}]

# Find the band between the rows and the middle of the north row
set band_bottom [$core yMin]
set band_top [$core yMax]
set boundary ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $middle} {
    set band_top [expr {min($band_top, [$box yMin])}]
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
  if {[regexp {lane\W*0\W} [$inst getName]] && [regexp {orphan\w*\W+3\W} [$inst getName]]} {
    set boundary [expr {[$box xMax] / double($dbu)}]
  }
}
if {$boundary eq ""} {
  utl::error FLW 730 "Bank 3 of lane 0 is missing, so the pass-through span has no centre."
}
set band_bottom [expr {$band_bottom / double($dbu)}]
set band_top [expr {$band_top / double($dbu)}]
set band [expr {$band_top - $band_bottom}]

# Constrain a group of ports to a stretch of one edge
proc edge_pins {edge from to ports} {
  set_io_pin_constraint -pin_names $ports -region [format "%s:%.3f-%.3f" $edge $from $to]
}

# West edge: learn and link events, lane 0, lane 1
# The two event inputs share the top 12% of the band in proportion to their pins (82 and 22).
set learn_bottom [expr {$band_top - 0.12 * $band}]
set link_top [expr {$learn_bottom + 0.025 * $band}]
set lane_split [expr {$band_bottom + 0.44 * $band}]
edge_pins left $link_top $band_top [get_ports {learn_*}]
edge_pins left $learn_bottom $link_top [get_ports {link_*}]
edge_pins left [expr {$lane_split + 1}] [expr {$learn_bottom - 1}] [get_ports {desc0_*}]
edge_pins left [expr {$lane_split - 1}] [expr {$lane_split + 1}] [get_ports desc_slot_req]
edge_pins left $band_bottom [expr {$lane_split - 1}] [get_ports {desc1_*}]

# East edge: lane 0 over lane 1
set band_middle [expr {$band_bottom + 0.5 * $band}]
edge_pins right $band_middle $band_top [get_ports {dec0_*}]
edge_pins right $band_bottom $band_middle [get_ports {dec1_*}]

# Pass-through bus over the middle pairs
set span_left [expr {$boundary - 30}]
set span_right [expr {$boundary + 30}]
edge_pins top $span_left $span_right [get_ports {pass_in[*]}]
edge_pins bottom $span_left $span_right [get_ports {pass_out[*]}]

# Transmit beats west of the bus
edge_pins top [expr {$span_left - 32}] [expr {$span_left - 2}] [get_ports {tx_*}]

# Clock mid-edge, receive, reset
set die_middle [expr {$die_width / 2}]
edge_pins bottom [expr {$die_middle - 0.5}] [expr {$die_middle + 0.5}] [get_ports clk]
edge_pins bottom [expr {$span_left - 32}] [expr {$span_left - 2}] [get_ports {rx_*}]
edge_pins bottom [expr {$span_right + 2}] [expr {$span_right + 12}] [get_ports {rst_n scan_en}]

# Scan pins under their chains' stripes
set chains $::env(SCAN_CHAINS)
set stripe [expr {($core_right - $core_left) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set start [expr {$core_left + $chain * $stripe}]
  edge_pins bottom [expr {$start + 0.2 * $stripe}] [expr {$start + 0.3 * $stripe}] [get_ports "scan_in\[$chain\]"]
  edge_pins bottom [expr {$start + 0.7 * $stripe}] [expr {$start + 0.8 * $stripe}] [get_ports "scan_out\[$chain\]"]
}
