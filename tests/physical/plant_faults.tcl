# Planted faults for the bad run

set db [ord::get_db]
set planted 0
set fault_lines {}

# Find a master or stop
proc need_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

# Put a new buffer in series ahead of an instance pin, placed at the pin
proc insert_buffer {iterm master prefix} {
  global block planted
  set name $prefix[incr planted]
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    set name $prefix[incr planted]
  }
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set box [$iterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType [$net getSigType]
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $iterm connect $new_net
  return $buffer
}

# Tell whether an instance is a standard cell as the cell report counts it
proc standard_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

# Give the area of an instance in database units
proc instance_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# Collect the standard cells, their area and the flops with a data net
set cells {}
set cell_area 0.0
set hold_area 0.0
set flops {}
foreach inst [$block getInsts] {
  if {![standard_cell $inst]} {
    continue
  }
  lappend cells $inst
  set cell_area [expr {$cell_area + [instance_area $inst]}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + [instance_area $inst]}]
  }
  set data [$inst findITerm D]
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && $data ne "NULL" && [$data getNet] ne "NULL"} {
    lappend flops $inst
  }
}

# Put hold<N> buffers on flop data pins until they make 15% of the standard-cell area
set hold_master [need_master HB4xp67_ASAP7_75t_R]
set hold_cell_area [expr {double([$hold_master getWidth]) * [$hold_master getHeight]}]
set hold_count [expr {int(ceil((0.15 * $cell_area - $hold_area) / (0.85 * $hold_cell_area)))}]
for {set index 0} {$index < $hold_count} {incr index} {
  set flop [lindex $flops [expr {$index % [llength $flops]}]]
  lappend cells [insert_buffer [$flop findITerm D] $hold_master hold]
}
lappend fault_lines "$hold_count HB4xp67_ASAP7_75t_R named hold<N> on flop data pins, 15% of the standard-cell area"
puts "physical: planted $hold_count hold buffers"

# Find the flop behind dec0_valid through any output buffer
set net [[$block findBTerm dec0_valid] getNet]
set register ""
for {set depth 0} {$depth < 10 && $register eq ""} {incr depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "dec0_valid has no driver"
  }
  if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
    set register $driver
  } else {
    set net [[$driver getFirstInput] getNet]
  }
}
if {$register eq ""} {
  error "no flop found behind dec0_valid"
}

# Find the first SRAM by name
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
if {[llength $macros] == 0} {
  error "no macro in the database"
}
set sram [lindex [lsort -index 0 $macros] 0 1]

# Delay both clock pins by a chain of buffers
set delay_master [need_master BUFx2_ASAP7_75t_R]
set chain {}
for {set index 0} {$index < 16} {incr index} {
  lappend chain [insert_buffer [$register findITerm CLK] $delay_master planted_clock_delay_]
}
for {set index 0} {$index < 10} {incr index} {
  lappend chain [insert_buffer [$sram findITerm clk] $delay_master planted_clock_delay_]
}
lappend cells {*}$chain
set register_name [string map {\\ {}} [$register getName]]
set sram_name [string map {\\ {}} [$sram getName]]
lappend fault_lines "16 BUFx2_ASAP7_75t_R ahead of $register_name/CLK, the port register of dec0_valid"
lappend fault_lines "10 BUFx2_ASAP7_75t_R ahead of $sram_name/clk"
puts "physical: delayed the clocks of $register_name and $sram_name"

# Swap combinational cells off the clock nets to their _SL twins until 45% of the cells are SLVT
set slvt 0
foreach inst $cells {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set wanted [expr {int(ceil(0.45 * [llength $cells])) - $slvt}]
set swapped 0
foreach inst $cells {
  if {$swapped >= $wanted} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base] || [regexp {^(SDF|DFF|ICG)} $name] || $inst in $chain} {
    continue
  }
  set clocked 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {!$clocked && $twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
if {$swapped < $wanted} {
  error "only $swapped of $wanted cells could take an SLVT master"
}
lappend fault_lines "$swapped combinational cells swapped to their _SL masters, 45% of the standard cells"
puts "physical: swapped $swapped cells to SLVT"

section "Planted faults" $fault_lines
