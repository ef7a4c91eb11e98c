# Port-register leaves on the routed wires, for flow/eco_route.tcl
#
# The tree stage (flow/cts_post.tcl) gives a register-tree leaf BUFx24 in place of BUFx12f, about
# 5 ps later, where its port registers come more than 4 ps before the register mean on the
# placement estimate. Routed, the north strip's leaves come 7 to 17 ps later than that estimate
# (runs/ct3.rst), so some leaves delayed there end up as the late end of the port-register
# window. This step gives BUFx12f back to each BUFx24 leaf whose port registers come more than
# late_limit after the register mean at the slow corner, on the timing that the session holds.
# BUFx12f is the fastest of the leaf sizes and has the same input capacitance, so the node above
# keeps its delay. The cell keeps its origin and shrinks, so no neighbour moves; its two nets are
# routed again with the ECO's other changed nets.

source $::env(DUFFEL_FLOW)/clock_lib.tcl

# Mean of the midway arrivals at the slow corner over the given pins
proc duffel_eco_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set times [::duffel_clock::arrival $pin]
    if {![dict exists $times slow]} {
      error "eco_window: [get_full_name $pin] is not clocked at slow"
    }
    set sum [expr {$sum + [dict get $times slow]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Port registers: those that an input port reaches and those that drive an output port
# The scan ports are left out, since the flow's constraints leave scan_en free and it reaches
# every flop. The tree stage finds them the same way.
proc duffel_eco_port_registers {} {
  set registers [dict create]
  foreach port [all_inputs -no_clocks] {
    if {[string match scan_* [get_full_name $port]]} continue
    foreach pin [get_fanout -from $port -flat -endpoints_only] {
      dict set registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
  }
  foreach port [all_outputs] {
    if {[string match scan_* [get_full_name $port]]} continue
    foreach pin [get_fanin -to $port -flat -startpoints_only] {
      if {[$pin is_top_level_port]} continue
      dict set registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
  }
  return $registers
}

# Give BUFx12f back to the late BUFx24 leaves; with apply 0, only list them
# Returns a list of {leaf offset registers} for the leaves chosen.
proc duffel_eco_late_leaves {late_limit apply} {
  set block [ord::get_db_block]
  set register_pins [::duffel_clock::register_clock_pins]
  if {![llength $register_pins]} { error "eco_window: no register clock pins" }
  set register_mean [duffel_eco_mean $register_pins]
  set port_registers [duffel_eco_port_registers]
  if {![dict size $port_registers]} { error "eco_window: no port register found" }
  set fast [lindex [get_lib_cells BUFx12f_ASAP7_75t_SL] 0]
  if {$fast eq ""} { error "eco_window: no BUFx12f_ASAP7_75t_SL" }

  set chosen {}
  set leaves 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_clk_regs [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne "BUFx24_ASAP7_75t_SL"} continue
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "" || $net eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(SDF|DFF)} [[$load getMaster] getName]]} continue
      if {[dict exists $port_registers [$load getName]]} {
        lappend pins [sta::find_pin "[$load getName]/CLK"]
      }
    }
    if {![llength $pins]} continue
    incr leaves
    set offset [expr {[duffel_eco_mean $pins] - $register_mean}]
    puts [format "eco_window: %s BUFx24, %d port registers at %+.1f ps from the mean" \
      [$inst getName] [llength $pins] $offset]
    if {$offset > $late_limit} {
      lappend chosen [list [$inst getName] $offset [llength $pins]]
    }
  }
  puts [format "eco_window: register mean %.1f ps at slow, %d BUFx24 leaves with port registers,\
    %d over %+.1f ps" $register_mean $leaves [llength $chosen] $late_limit]
  if {$apply} {
    foreach leaf $chosen {
      replace_cell [lindex $leaf 0] $fast
      puts [format "eco_window: %s from BUFx24 to BUFx12f, its port registers at %+.1f ps" \
        [lindex $leaf 0] [lindex $leaf 1]]
    }
  }
  return $chosen
}
