# After the clock tree: SRAM clocks onto the register tree, port budgets, repair

source $::env(DUFFEL_FLOW)/clock_lib.tcl
if {![info exists ::env(DUFFEL_FROM_TREE)]} {
  orfs_write_db $::env(RESULTS_DIR)/4_0_tree.odb
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::duffel_corner slow

set_wire_rc -clock -layer M5
if {[info exists ::duffel_tree_dont_use]} {
  unset_dont_use $::duffel_tree_dont_use
  set_dont_use $::env(DONT_USE_CELLS)
}
set_propagated_clock [all_clocks]

# Leaf buffers of the edge strips go into their strip
# Each strip is a region whose group holds only the port and pass-through registers, and the
# legalizer keeps every other cell out of it. So after the tree it put the leaf buffers of the
# strip registers on the nearest free sites outside: in run r8 in the north macro channels, up to
# 38 um from their registers, where the leaf nets ran on M2 and M3 and the clock slew at the
# registers reached 80 ps at TT (limit 60 ps). In r8 the registers fill at most 61% of any 8 um
# column of the north strip. A buffer whose register loads lie mostly in a strip joins that
# strip's group at the centre of those registers, and the legalizer finds it a site among them.
proc duffel_strip_leaves {} {
  set block [ord::get_db_block]
  set moved 0
  foreach name {north_strip south_strip} {
    set group [$block findGroup $name]
    if {$group eq "NULL"} { error "cts_post: no group $name" }
    set members [dict create]
    foreach inst [$group getInsts] { dict set members [$inst getId] 1 }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    foreach inst [$block getInsts] {
      if {![string match clkbuf* [$inst getName]]} continue
      set net [[duffel_driver_of $inst] getNet]
      if {$net eq "NULL"} continue
      set inside 0
      set outside 0
      set sx 0.0
      set sy 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {![regexp {^(SDF|DFF)} [[$load getMaster] getName]]} continue
        if {[dict exists $members [$load getId]]} {
          lassign [duffel_center $load] x y
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
          incr inside
        } else {
          incr outside
        }
      }
      if {$inside == 0 || $inside < $outside} continue
      set master [$inst getMaster]
      set x [expr {round($sx / $inside - [$master getWidth] / 2.0)}]
      set y [expr {round($sy / $inside - [$master getHeight] / 2.0)}]
      set x [expr {max([$box xMin], min($x, [$box xMax] - [$master getWidth]))}]
      set y [expr {max([$box yMin], min($y, [$box yMax] - [$master getHeight]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $group addInst $inst
      incr moved
      puts [format "cts_post: %s (%d strip registers) into %s at %.2f %.2f um" [$inst getName] $inside \
        $name [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    }
  }
  return $moved
}
estimate_parasitics -placement

proc duffel_arrival {pin_name} {
  set times [::duffel_clock::arrival [sta::find_pin $pin_name]]
  if {![dict exists $times $::duffel_corner]} {
    error "cts_post: $pin_name is not clocked at $::duffel_corner"
  }
  return [dict get $times $::duffel_corner]
}

proc duffel_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc duffel_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Register clock pins below a net, through buffers
proc duffel_registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set below [[duffel_driver_of $inst] getNet]
        if {$below ne "NULL"} { lappend nets $below }
      } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

proc duffel_driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "cts_post: [$inst getName] has no output"
}

proc duffel_mean {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [duffel_arrival $pin]}] }
  return [expr {$sum / [llength $pins]}]
}

set strip_leaves [duffel_strip_leaves]
if {$strip_leaves} {
  detailed_placement
  estimate_parasitics -placement
}
puts "cts_post: $strip_leaves leaf buffers moved into the strips"

# Take the tree builder's root buffers out: clkbuf_regs_* parts the registers from the gates and
# delaybuf_* delay the faster of the two, each a stage of insertion delay for every register.
# The gates are balanced below by hanging them on register-tree nodes, so neither is needed.
proc duffel_bypass {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[duffel_driver_of $inst] getNet]
  set id [$inst getId]
  foreach iterm [$out_net getITerms] {
    if {[[$iterm getInst] getId] == $id} continue
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}
set bypassed 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_regs_* [$inst getName]] || [string match delaybuf_* [$inst getName]]} {
    duffel_bypass $inst
    incr bypassed
  }
}
puts "cts_post: $bypassed root buffers taken out"
estimate_parasitics -placement

# Mean arrival over all registers
set register_pins {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { lappend register_pins "[$inst getName]/CLK" }
}
set register_mean [duffel_mean $register_pins]
puts [format "cts_post: %d registers, mean clock arrival %.1f ps" [llength $register_pins] $register_mean]

# Buffers below the clock gates, which are no nodes for a gate or an SRAM to hang on
proc duffel_gated_buffers {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$load getMaster] getName]]} continue
        dict set found [$load getName] 1
        lappend nets [[duffel_driver_of $load] getNet]
      }
    }
  }
  return $found
}

# Tree nodes: the outputs of the free tree's buffers
proc duffel_nodes {} {
  set nodes {}
  set gated [duffel_gated_buffers]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} continue
    if {[dict exists $gated [$inst getName]]} continue
    set out [duffel_driver_of $inst]
    set net [$out getNet]
    if {$net eq "NULL"} continue
    lassign [duffel_center $inst] x y
    lappend nodes [list $net $x $y [duffel_arrival "[$inst getName]/[[$out getMTerm] getName]"]]
  }
  return $nodes
}

# Pick the node whose predicted arrival at a pin is nearest a target
# The prediction adds the wire (driver load and Elmore delay on M5) and the delay of the cell hung on it.
proc duffel_pick {nodes x y target cell_delay {exclude {}} {limit 40.0}} {
  # Only nodes within the limit (40 um for a gate), so that the added wire barely slows the
  # node's own registers
  set near {}
  set nearest ""
  foreach node $nodes {
    lassign $node net nx ny arrival
    if {$net in $exclude} continue
    set um [expr {(abs($nx - $x) + abs($ny - $y)) / 1000.0}]
    if {$um <= $limit} { lappend near $node }
    if {$nearest eq "" || $um < [lindex $nearest 0]} { set nearest [list $um $node] }
  }
  if {![llength $near] && $nearest ne ""} { set near [list [lindex $nearest 1]] }
  set best ""
  foreach node $near {
    lassign $node net nx ny arrival
    if {$net in $exclude} continue
    set um [expr {(abs($nx - $x) + abs($ny - $y)) / 1000.0}]
    set predicted [expr {$arrival + $cell_delay + 0.15 * $um + 1.7e-3 * $um * $um}]
    set score [expr {abs($predicted - $target) + 0.1 * $um}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $net $um $predicted $nx $ny]
    }
  }
  return [lrange $best 1 end]
}

# Registers behind each clock gate
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
  set sinks [duffel_registers_below [[$inst findITerm GCLK] getNet]]
  set registers [lsearch -all -inline -not -glob $sinks *u_macro/*]
  if {[llength $registers]} { lappend gates [list $inst $registers] }
}

# Move each gate onto a register-tree node near it, so that its registers meet the mean
# The tree builder puts the gates on a tree of their own and balances it against the registers'
# tree only roughly (gated registers came 75 ps early).
set nodes [duffel_nodes]
set moves {}
foreach gate $gates {
  lassign $gate inst registers
  set clock_iterm [$inst findITerm CLK]
  set gate_delay [expr {[duffel_mean $registers] - [duffel_arrival "[$inst getName]/CLK"]}]
  lassign [duffel_center $clock_iterm] x y
  lassign [duffel_pick $nodes $x $y [expr {$register_mean - $gate_delay}] 0.0] net um predicted
  if {$um > 40.0} continue
  set before [expr {[duffel_mean $registers] - $register_mean}]
  lappend moves [list $clock_iterm $net $registers $before [$clock_iterm getNet]]
}
set hung {}
foreach move $moves {
  lassign $move clock_iterm net registers before old_net
  $clock_iterm disconnect
  $clock_iterm connect $net
}

# Put back each gate that came out further from the mean than it was
estimate_parasitics -placement
set reverted {}
foreach move $moves {
  lassign $move clock_iterm net registers before old_net
  set after [expr {[duffel_mean $registers] - $register_mean}]
  if {abs($after) > abs($before)} {
    lappend reverted [list $clock_iterm $old_net]
  } else {
    lappend hung [list gate $clock_iterm $registers]
  }
}
foreach revert $reverted {
  lassign $revert clock_iterm old_net
  $clock_iterm disconnect
  $clock_iterm connect $old_net
}
puts "cts_post: [llength $reverted] clock gates put back"

# Remove the gates' old tree, whose nets now drive nothing but dummy loads
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} continue
    set out [duffel_driver_of $inst]
    set net [$out getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && ![string match clk* [$inst getName]]} continue
    set dummies {}
    set real 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set load_master [[$load getMaster] getName]
      if {([string match BUF* $load_master] || [string match INV* $load_master])
          && [[duffel_driver_of $load] getNet] eq "NULL"} {
        lappend dummies $load
      } else {
        incr real
      }
    }
    incr real [llength [$net getBTerms]]
    if {$real == 0} {
      foreach load $dummies { odb::dbInst_destroy $load }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set changed 1
    }
  }
}
puts "cts_post: [llength $gates] clock gates moved, $removed buffers of their old tree removed"

estimate_parasitics -placement
set register_mean [duffel_mean $register_pins]

# Hang each SRAM clock pin on the free register tree, 30 ps ahead of the registers' mean
# Each pin gets two BUFx12f. The first stands at the free-tree node (a clock buffer's output)
# within 130 um whose predicted arrival at the pin is nearest the target, so that the node sees
# one buffer input and not the long wire. The second stands beside the macro's clock pin, so the
# long wire between them drives a buffer and routes with the trunk on M5 to M7, as estimated.
# With one buffer driving the pin over the long wire, global routing put that wire on any layer
# from M2 up, and on r7's placement 5 of 19 pins kept the lead at global route, against 16 with
# two buffers. The lead of 20 to
# 40 ps is what the 50 ps hold of the SRAM address and write-data pins needs. The replay
# buffer's gate, a strong ICG beside its macro, takes the place of the second buffer, and its
# macro's pin is measured behind it. Correction passes then pick each node again with the error
# measured on the estimate.
#
# The two macros of a facing pair, whose clock pins stand 5 um apart, share the first buffer when
# it hangs on a register-tree node. Each first buffer loads its node with 2.3 fF, and on r10's
# tree the six of lane 1's banks 2 to 7 sat on one level-2 node (clkbuf_2_1_1_clk_regs). They made
# every register below it, the south-east quarter with the east port and pass_out registers, 7 ps
# later than without them. Pairs on the gates' tree keep a buffer each: r10 routed the wires of
# lane 0's banks 4 and 5 on M3 beside the pass-through bus, and one shared wire with both loads
# came 20 ps later than estimated at global route.
proc duffel_feeds_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[string match clkbuf_*_clk_regs [$load getName]] || [regexp {^(SDF|DFF)} [[$load getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set hang_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set sram_target [expr {$register_mean - 30.0}]
set nodes [duffel_nodes]
set hangs {}
set hung_pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set input [$inst findITerm clk]
    set measured_pin "[$inst getName]/clk"
    set cell_delay 45.0
  } elseif {[string match ICG* [$master getName]]} {
    set input [$inst findITerm CLK]
    if {[$input getNet] ne "NULL"} continue
    set measured_pin ""
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set measured_pin "[[$iterm getInst] getName]/clk" }
    }
    if {$measured_pin eq ""} { error "cts_post: clock gate [$inst getName] drives no SRAM" }
    set cell_delay 35.0
  } else {
    continue
  }
  if {[$input getNet] ne "NULL"} continue
  incr hung_pins
  lassign [duffel_center $input] px py

  # Share the first buffer with the other macro of a facing pair
  set shared -1
  if {[$master isBlock]} {
    set index 0
    foreach hang $hangs {
      lassign $hang other pins delay hx hy arrival kind
      if {$kind eq "sram" && [llength $pins] == 1 && abs($hx - $px) + abs($hy - $py) < 15 * $dbu
          && [duffel_feeds_registers [[$other findITerm A] getNet]]} {
        set shared $index
        break
      }
      incr index
    }
  }
  if {$shared >= 0} {
    lassign [lindex $hangs $shared] other pins delay hx hy arrival
    set net [[$other findITerm Y] getNet]
    lset hangs $shared [list $other [concat $pins [list $measured_pin]] $delay \
      [expr {($hx + $px) / 2}] [expr {($hy + $py) / 2}] $arrival pair]
  } else {
    lassign [duffel_pick $nodes $px $py $sram_target $cell_delay {} 130.0] node um predicted nx ny
    if {$node eq ""} { error "cts_post: no tree node for [$inst getName]" }
    set buffer [odb::dbInst_create $block $hang_master sram_clk_buf_$hung_pins]
    $buffer setLocation $nx $ny
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clk_$hung_pins]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  if {[$master isBlock]} {
    set box [$inst getBBox]
    if {abs($px - [$box xMin]) < abs($px - [$box xMax])} {
      set bx [expr {[$box xMin] - [$hang_master getWidth] - 2 * $dbu}]
    } else {
      set bx [expr {[$box xMax] + 2 * $dbu}]
    }
    set pin_buffer [odb::dbInst_create $block $hang_master sram_pin_buf_$hung_pins]
    $pin_buffer setLocation $bx $py
    $pin_buffer setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block sram_pin_clk_$hung_pins]
    $pin_net setSigType CLOCK
    [$pin_buffer findITerm Y] connect $pin_net
    $input connect $pin_net
    set input [$pin_buffer findITerm A]
  }
  $input connect $net
  if {$shared >= 0} continue
  [$buffer findITerm A] connect $node
  lappend hangs [list $buffer [list $measured_pin] $cell_delay $px $py $predicted \
    [expr {[$master isBlock] ? "sram" : "gate"}]]
}
if {$hung_pins != 19} { error "cts_post: expected 19 SRAM clock pins without a net, found $hung_pins" }

# Three correction passes with the measured error, against the mean as it then stands
# The hung buffers load the nodes, which moves the registers' mean too.
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  set register_mean [duffel_mean $register_pins]
  set sram_target [expr {$register_mean - 30.0}]
  set nodes [duffel_nodes]
  set repicked 0
  set corrected {}
  foreach hang $hangs {
    lassign $hang buffer measured_pins cell_delay px py predicted kind
    set measured [duffel_mean $measured_pins]
    if {abs($measured - $sram_target) <= 5.0} {
      lappend corrected $hang
      continue
    }
    set cell_delay [expr {$cell_delay + $measured - $predicted}]
    lassign [duffel_pick $nodes $px $py $sram_target $cell_delay {} 130.0] node um predicted nx ny
    set input [$buffer findITerm A]
    if {$node ne "" && $node ne [$input getNet]} {
      $input disconnect
      $input connect $node
      $buffer setLocation $nx $ny
      incr repicked
    }
    lappend corrected [list $buffer $measured_pins $cell_delay $px $py $predicted $kind]
  }
  set hangs $corrected
  puts "cts_post: $hung_pins SRAM clock pins hung, $repicked moved in correction pass $pass"
}

# Size the first buffer of each hung pin to bring it nearest the target
# Nodes come in steps of one buffer stage, so the passes above leave pins up to 10 ps off the
# target. BUFx16f in place of BUFx12f on the long wire moves the arrival by a few ps. Smaller
# buffers are left out: on the replay buffer's 80 um wire a BUFx6f gave 112 ps of slew at the gate.
# Each size is measured on all buffers at once with the parasitics estimated again, because
# replace_cell drops the estimate of every net on the swapped cell. Measured without it, the node
# above lost its wire and its other branches came out up to 12 ps early. The two sizes have the
# same input capacitance, so the swaps do not disturb one another.
estimate_parasitics -placement
set register_mean [duffel_mean $register_pins]
set sram_target [expr {$register_mean - 30.0}]
set sizes {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set errors [dict create]
foreach size $sizes {
  foreach hang $hangs {
    replace_cell [[lindex $hang 0] getName] [lindex [get_lib_cells $size] 0]
  }
  estimate_parasitics -placement
  set register_mean [duffel_mean $register_pins]
  set sram_target [expr {$register_mean - 30.0}]
  foreach hang $hangs {
    lassign $hang buffer measured_pins
    dict lappend errors [$buffer getName] [expr {abs([duffel_mean $measured_pins] - $sram_target)}]
  }
}
set resized 0
foreach hang $hangs {
  set buffer [lindex $hang 0]
  set best 0
  set index 0
  foreach error [dict get $errors [$buffer getName]] {
    if {$error < [lindex [dict get $errors [$buffer getName]] $best] - 1.0} { set best $index }
    incr index
  }
  replace_cell [$buffer getName] [lindex [get_lib_cells [lindex $sizes $best]] 0]
  if {$best > 0} { incr resized }
}
puts "cts_post: $resized first buffers of hung SRAM pins resized"

# Find the port registers, which an input port reaches or which drive an output port
# The scan ports are left out, since the flow's constraints leave scan_en free and it reaches every
# flop.
estimate_parasitics -placement
set register_mean [duffel_mean $register_pins]
set port_registers [dict create]
foreach port [all_inputs -no_clocks] {
  if {[string match scan_* [get_full_name $port]]} continue
  foreach pin [get_fanout -from $port -flat -endpoints_only] {
    dict set port_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
  }
}
foreach port [all_outputs] {
  if {[string match scan_* [get_full_name $port]]} continue
  foreach pin [get_fanin -to $port -flat -startpoints_only] {
    if {[$pin is_top_level_port]} continue
    dict set port_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
  }
}

# Find the register-tree leaves whose port registers come early
set early_limit 4.0
set trims {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_clk_regs [$inst getName]]} continue
  set net [[duffel_driver_of $inst] getNet]
  if {$net eq "NULL"} continue
  set pins {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^(SDF|DFF)} [[$load getMaster] getName]]} continue
    if {[dict exists $port_registers [$load getName]]} { lappend pins "[$load getName]/CLK" }
  }
  if {![llength $pins]} continue
  set offset [expr {[duffel_mean $pins] - $register_mean}]
  if {$offset < -$early_limit} {
    lappend trims [list $inst $pins $offset [[$inst getMaster] getName]]
  }
}

# Delay those leaves by a BUFx24 in place of the BUFx12f
# The builder's leaves get their clock over 28 ps of spread, and the port-register window pairs
# the latest port register with the earliest. BUFx24 has the input capacitance of BUFx12f, so the
# node above keeps its delay, and it comes about 5 ps later into a leaf of 30 registers. A
# smaller buffer would delay the leaf more but would unload the node and bring every other leaf
# on it earlier. Late leaves are left as they are, because BUFx12f is the fastest of the three.
foreach trim $trims {
  replace_cell [[lindex $trim 0] getName] [lindex [get_lib_cells BUFx24_ASAP7_75t_SL] 0]
}
estimate_parasitics -placement
set register_mean [duffel_mean $register_pins]

# Put back each leaf that came out further from the mean
set trimmed 0
foreach trim $trims {
  lassign $trim inst pins before master
  set after [expr {[duffel_mean $pins] - $register_mean}]
  if {abs($after) > abs($before)} {
    replace_cell [$inst getName] [lindex [get_lib_cells $master] 0]
  } else {
    incr trimmed
  }
}
estimate_parasitics -placement
puts "cts_post: [dict size $port_registers] port registers, $trimmed of [llength $trims] early leaves delayed"

# Report the hung pins
estimate_parasitics -placement
set mean [duffel_mean $register_pins]
set report [open $::env(REPORTS_DIR)/4_clock_hang.rpt w]
puts $report [format "registers %d, mean clock arrival %.1f ps at the slow corner (placement estimate, M5)" \
  [llength $register_pins] $mean]
puts $report [format "%-56s %-8s %10s %10s" pin kind arrival "to mean"]
foreach entry $hung {
  lassign $entry kind input sinks
  set measured [duffel_mean $sinks]
  puts $report [format "%-56s %-8s %10.1f %10.1f" "[[$input getInst] getName] registers" $kind $measured \
    [expr {$measured - $mean}]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set measured [duffel_arrival "[$inst getName]/clk"]
  puts $report [format "%-56s %-8s %10.1f %10.1f" "[$inst getName]/clk" sram $measured [expr {$measured - $mean}]]
}
close $report

# Port budgets against the built tree, then repair at both corners
set ::clock_tree_built 1
source $::env(DUFFEL_SDC)

# Repair the SRAM inputs to 30 ps of hold on the estimate
# The hold uncertainty on the SRAM clock pins adds 20 ps to the constraints' 8 ps, with
# HOLD_SLACK_MARGIN on top. In run r6 the extracted hold slack at the SRAM inputs fell short of the
# global-route estimate by up to 48.8 ps once the SRAM clock's own error is taken out, and a
# margin of 30 ps on that estimate would have left no pin below zero. The figure holds for the
# flow's repair only, and sign-off reads the constraints' own 8 ps.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_clock_pins [sta::find_pin "[$inst getName]/clk"]
  }
}
set_clock_uncertainty -hold 28 $sram_clock_pins
global_connect
estimate_parasitics -placement
if {[info exists ::duffel_no_repair]} { return }

# Keep hold buffers off the input ports' own nets
# Each input port reaches its input buffer, a BUFx2 inside the core, over a stub of about 15 um,
# which the port budgets assume. In run r4, hold repair put its buffers on that stub, at the pin
# on the die edge, and the legalizer moved them away from the north strip: the pass_in nets grew
# to 52 fF and missed setup by up to 282 ps at global route. Hold buffers go after the input
# buffer instead, beside the port register.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"
      || [$bterm getName] eq "clk"} continue
  $net setDoNotTouch 1
  incr kept
}
puts "cts_post: $kept input port nets kept from repair"
repair_timing_helper -setup
# Free the HB delay cells for hold repair
# The platform's *xp* pattern bars them with the weak gates, and plain buffers then need about
# three times the cells for the same delay.
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}]

# Stop hold repair at a fifth of the instances, the resizer's default, and carry on if it does
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose} message]} {
  puts "cts_post: hold repair stopped: $message"
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
