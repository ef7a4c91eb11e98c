# Macro rows and edge strips

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]

# Find exactly one macro by master and name patterns
# Patterns allow any separator and any inner hierarchy level, so they hold for the
# escaped names of a flat netlist as well as for hierarchical ones.
proc find_macro {master_name args} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set matched 1
    foreach pattern $args {
      if {![regexp $pattern [$inst getName]]} {
        set matched 0
      }
    }
    if {$matched} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 720 "Expected one $master_name matching {$args}, found [llength $found]."
  }
  return [lindex $found 0]
}

# Collect the two rows, west to east
set replay [find_macro fakeram_256x128 {replay_buffer}]
set north_row [list $replay]
set south_row [list [list [find_macro fakeram_256x64 {lane\W*1\W} {port_table}] \
                          [find_macro fakeram_256x64 {lane\W*0\W} {port_table}]]]
for {set bank 0} {$bank < 8} {incr bank} {
  lappend north_row [find_macro fakeram_256x128 {lane\W*0\W} "orphan\\w*\\W+$bank\\W"]
  lappend south_row [find_macro fakeram_256x128 {lane\W*1\W} "orphan\\w*\\W+$bank\\W"]
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != 19} {
  utl::error FLW 721 "The netlist holds $macro_count macros, where the floorplan has places for 19."
}

# Spread the spare width over the west margin, the two gaps between pairs and the east margin
set macro_width [expr {[[$replay getMaster] getWidth] / double($dbu)}]
set row_height [expr {[[$replay getMaster] getHeight] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)
set spare [expr {$core_width - 9 * $macro_width - 5 * $channel}]
if {$spare < 0} {
  utl::error FLW 722 [format "The core is %.1f um wide, and the macro rows need %.1f um." \
    $core_width [expr {9 * $macro_width + 5 * $channel}]]
}
set gap [expr {$spare / 4}]

# List the slots: the single macro, then four facing pairs, the middle two back to back
set w $macro_width
set c $channel
set slots [list \
  [list MY $gap] \
  [list MY [expr {$gap + $w + $c}]] \
  [list R0 [expr {$gap + 2 * $w + 2 * $c}]] \
  [list MY [expr {2 * $gap + 3 * $w + 2 * $c}]] \
  [list R0 [expr {2 * $gap + 4 * $w + 3 * $c}]] \
  [list MY [expr {2 * $gap + 5 * $w + 3 * $c}]] \
  [list R0 [expr {2 * $gap + 6 * $w + 4 * $c}]] \
  [list MY [expr {3 * $gap + 7 * $w + 4 * $c}]] \
  [list R0 [expr {3 * $gap + 8 * $w + 5 * $c}]]]

# Put rows on a 2.16 um pitch in y (rows and M4 tracks) and slots on the 0.054 um sites in x,
# so that every macro pin lands on an M4 track. A slot that abuts the one before keeps its
# exact offset instead.
set strip $::env(STRIP_HEIGHT)
set south_y [expr {ceil(($core_bottom + $strip) / 2.16) * 2.16}]
set north_y [expr {floor(($core_top - $strip - $row_height) / 2.16) * 2.16}]

# Place both rows
# The two logical-port tables stand one above the other with their pins on the same edge. Leave
# a gap between them, because abutted, a wire to the upper table's lowest M4 pin runs along the
# lower table's M4 blockage at less than the spacing rule.
set stack_gap $::env(MACRO_STACK_GAP)
foreach row [list $north_row $south_row] y [list $north_y $south_y] {
  set previous ""
  foreach slot $row place $slots {
    lassign $place orientation offset
    if {$previous ne "" && abs($offset - [lindex $previous 0] - $w) < 1e-6} {
      set x [expr {[lindex $previous 1] + $w}]
    } else {
      set x [expr {round(($core_left + $offset) / 0.054) * 0.054}]
    }
    set previous [list $offset $x]
    set stack_y $y
    foreach inst $slot {
      place_macro -macro_name [$inst getName] -location [list $x $stack_y] -orientation $orientation
      $inst setPlacementStatus LOCKED
      set stack_y [expr {$stack_y + [[$inst getMaster] getHeight] / double($dbu) + $stack_gap}]
    }
  }
}

# Keep standard cells off the macro bodies and their halos
# The hook runs inside the flow's own procedure, whose halo_x and halo_y must stay untouched.
set keepout_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set keepout_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setHalo $keepout_x $keepout_y $keepout_x $keepout_y 0
  }
}

# Find the registers behind a net, through buffers and inverters
proc net_registers {net direction depth} {
  set found {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {$direction eq "INPUT" ? ![$pin isInputSignal] : ![$pin isOutputSignal]} {
      continue
    }
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      lappend found $inst
    } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      set next [expr {$direction eq "INPUT" ? [$inst getFirstOutput] : [$inst getFirstInput]}]
      lappend found {*}[net_registers [$next getNet] $direction [expr {$depth - 1}]]
    }
  }
  return $found
}

# Find the port registers of the ports that match a pattern
proc port_registers {pattern} {
  set found {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$port getName]] && [$port getNet] ne "NULL"} {
      lappend found {*}[net_registers [$port getNet] [$port getIoType] 3]
    }
  }
  return $found
}

# Find the registers of one pass-through stage
proc stage_registers {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Fence the strips
# Stage 1 and the transmit port registers go north, stage 2 and the receive port registers
# south. The fences hold these registers at their edge; other cells may still use the strips.
set north_registers [concat [stage_registers {north_stage}] [port_registers pass_in*] [port_registers tx_*]]
set south_registers [concat [stage_registers {south_stage}] [port_registers pass_out*] [port_registers rx_*]]
set north_bottom [expr {$north_y + $row_height + $::env(MACRO_ROWS_HALO_Y)}]
set south_top [expr {$south_y - $::env(MACRO_ROWS_HALO_Y)}]
foreach name {north_strip south_strip} \
        bottom [list $north_bottom $core_bottom] \
        top [list $core_top $south_top] \
        registers [list $north_registers $south_registers] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($core_right * $dbu)}] [expr {round($top * $dbu)}]
  # Add the registers in name order
  # Sorting the instance handles themselves ordered them by memory address, so two builds of one
  # commit filled the groups in different orders and placed 29,768 cells differently from the
  # detailed placement on.
  set group [odb::dbGroup_create $region $name]
  set members [dict create]
  foreach inst $registers {
    dict set members [$inst getName] $inst
  }
  foreach inst_name [lsort [dict keys $members]] {
    $group addInst [dict get $members $inst_name]
  }
  utl::info FLW 723 [format "%s: %d registers, y %.2f to %.2f um." $name [dict size $members] $bottom $top]
}

# Report the outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die [$block getDieArea]
set core_height [expr {$core_top - $core_bottom}]
utl::info FLW 724 [format "Die %.3f x %.3f um, core %.3f x %.3f um." \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $core_width $core_height]
utl::info FLW 725 [format "Utilization %.2f%% (cells %.1f um2, macros %.1f um2)." \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $cell_area $macro_area]
