# SRAM clock pins that lead by too little on the routed wires, for flow/eco_route.tcl
#
# The tree stage hangs each SRAM clock pin on a register-tree node through a first buffer
# (sram_clk_buf_*, shared by the two macros of a facing pair at a register-tree node) and a pin
# buffer beside the macro (sram_pin_buf_*), and chooses the node on the placement estimate so that
# the pin leads the register mean by about 30 ps. Routed, a first buffer's long net can come
# about 20 ps later than that estimate (run r12: lane 0's banks 2 and 3 at 7.2 and 7.3 ps, 29 ps
# on global-route parasitics). Their buffers are already BUFx12f in SLVT, so no swap of the same
# footprint helps. This step moves such a first buffer's input one node up the tree, to the net
# that feeds the node's buffer, which brings every pin below it earlier by that buffer's stage.
# It does so only when every pin below the first buffer then leads by low to high, as predicted
# from the stage's own delay on the timing that the session holds, and only when the node's
# buffer stands within reach_um of the first buffer, so that the new branch is short. No cell
# moves; the nets of the node and of the one above it are routed again with the ECO's other nets.

source $::env(DUFFEL_FLOW)/clock_lib.tcl

proc duffel_eco_slow_arrival {pin_name} {
  set times [::duffel_clock::arrival [sta::find_pin $pin_name]]
  if {![dict exists $times slow]} { error "eco_sram_lead: $pin_name is not clocked at slow" }
  return [dict get $times slow]
}

proc duffel_eco_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Returns the names of the nets whose loads changed; with apply 0, only lists the moves
proc duffel_eco_sram_lift {low high reach_um apply} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set register_pins [::duffel_clock::register_clock_pins]
  if {![llength $register_pins]} { error "eco_sram_lead: no register clock pins" }
  set sum 0.0
  foreach pin $register_pins {
    set times [::duffel_clock::arrival $pin]
    if {![dict exists $times slow]} { error "eco_sram_lead: [get_full_name $pin] is not clocked at slow" }
    set sum [expr {$sum + [dict get $times slow]}]
  }
  set register_mean [expr {$sum / [llength $register_pins]}]

  # Each SRAM clock pin with its first buffer
  set below [dict create]
  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set name [$inst getName]
    set lead [expr {$register_mean - [duffel_eco_slow_arrival "$name/clk"]}]
    set pin_buffer [duffel_eco_driver_inst [[$inst findITerm clk] getNet]]
    if {$pin_buffer eq "" || ![string match sram_pin_buf_* [$pin_buffer getName]]} {
      puts [format "eco_sram_lead: %s/clk %.1f ps ahead, no pin buffer, left" $name $lead]
      continue
    }
    set first [duffel_eco_driver_inst [[$pin_buffer findITerm A] getNet]]
    if {$first eq "" || ![string match sram_clk_buf_* [$first getName]]} {
      puts [format "eco_sram_lead: %s/clk %.1f ps ahead, no first buffer, left" $name $lead]
      continue
    }
    dict lappend below [$first getName] [list $name $lead]
  }
  if {$macros != 19} { error "eco_sram_lead: expected 19 SRAMs, found $macros" }

  set touched {}
  dict for {first_name pins} $below {
    set leads {}
    foreach pin $pins { lappend leads [lindex $pin 1] }
    set lowest [tcl::mathfunc::min {*}$leads]
    set highest [tcl::mathfunc::max {*}$leads]
    if {$lowest >= $low} continue
    set first [$block findInst $first_name]
    set node_net [[$first findITerm A] getNet]
    set node [duffel_eco_driver_inst $node_net]
    if {$node eq "" || ![string match BUF* [[$node getMaster] getName]]} {
      puts [format "eco_sram_lead: %s at %.1f to %.1f ps, its node is no buffer, left" $first_name $lowest $highest]
      continue
    }
    set parent_net [[$node findITerm A] getNet]
    set gain [expr {[duffel_eco_slow_arrival "[$node getName]/Y"] - [duffel_eco_slow_arrival "[$node getName]/A"]}]
    lassign [$first getLocation] fx fy
    lassign [$node getLocation] nx ny
    set distance [expr {(abs($fx - $nx) + abs($fy - $ny)) / double($dbu)}]
    set verdict "left"
    if {$lowest + $gain >= $low && $highest + $gain <= $high && $distance <= $reach_um} {
      set verdict "moved"
      if {$apply} {
        set iterm [$first findITerm A]
        $iterm disconnect
        $iterm connect $parent_net
        lappend touched [$node_net getName] [$parent_net getName]
      }
    }
    puts [format "eco_sram_lead: %s (%s) at %.1f to %.1f ps, node %s %.1f ps and %.1f um away, %.1f to %.1f ps above it, %s" \
      $first_name [join [lmap pin $pins {lindex $pin 0}] ", "] $lowest $highest [$node getName] $gain $distance \
      [expr {$lowest + $gain}] [expr {$highest + $gain}] $verdict]
  }
  puts [format "eco_sram_lead: register mean %.1f ps at slow, %d first buffers moved up" $register_mean \
    [expr {[llength $touched] / 2}]]
  return [lsort -unique $touched]
}
