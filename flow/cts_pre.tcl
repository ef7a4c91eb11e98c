# Before the clock tree
#
# The 19 SRAM clock pins hang on the register tree, not on a macro tree of their own: their pins,
# and the clock input of the replay buffer's gate, leave the clock net here, and cts_post.tcl
# joins each to the tree node whose arrival sets it 20 to 40 ps ahead of the registers' mean.
# The replay buffer's gate becomes a strong ICG beside the macro's clock pin.

# Clock wires are estimated on M5, where they route (the platform's figure is for M1 to M3)
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep the tree in SLVT
# The tree's own long-wire repair picks any buffer that is not barred, LVT among them.
set ::duffel_tree_dont_use [get_lib_cells {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_R}]
set_dont_use $::duffel_tree_dont_use

set ::duffel_detached {}

proc duffel_pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set clk [$inst findITerm clk]
  set net [$clk getNet]
  if {$net eq "NULL"} {
    error "cts_pre: [$inst getName] has no clock net"
  }
  if {[$net getName] eq "clk"} {
    # An SRAM on the core clock
    $clk disconnect
    lappend ::duffel_detached [list [$inst getName] clk]
    continue
  }
  # An SRAM behind a clock gate: the gate leaves the clock net instead
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "cts_pre: [$inst getName] clock [$net getName] is not driven by a clock gate"
  }
  # The fastest gate, because the gate's delay comes on top of the tree's
  # With ICGx4 in LVT (65 ps into 30 fF at SS) the replay buffer's pin came 2 ps ahead of the
  # registers' mean in run r8, as no tree node near the macro is early enough. ICGx8DC in SLVT
  # takes 32 ps.
  set strong [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
  if {$strong eq "NULL"} { error "cts_pre: no ICGx8DC_ASAP7_75t_SL" }
  $gate swapMaster $strong
  # Beside the macro's clock pin, on the side of its pin channel
  lassign [duffel_pin_center $clk] px py
  set box [$inst getBBox]
  if {abs($px - [$box xMin]) < abs($px - [$box xMax])} {
    set gx [expr {[$box xMin] - [$strong getWidth] - 2 * $dbu}]
  } else {
    set gx [expr {[$box xMax] + 2 * $dbu}]
  }
  $gate setLocation $gx $py
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] disconnect
  lappend ::duffel_detached [list [$gate getName] CLK]
}
puts "cts_pre: [llength $::duffel_detached] SRAM clock pins leave the clock net"
if {[llength $::duffel_detached] != 19} {
  error "cts_pre: expected 19 SRAM clock pins, found [llength $::duffel_detached]"
}
