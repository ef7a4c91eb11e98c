# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]

# Order flops along a stripe half, south to north, in rows of one bin that alternate direction
proc snake {flops bin} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $bin}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Find the one driver of a net
proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return "NULL"
}

# Place a new port buffer next to its pin, for the detailed placer to legalize
proc place_at_port {inst port} {
  set box [$port getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Collect the scan flops with their centres, west to east
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 740 "Only $total scan flops for $chains chains."
}

set bin [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
set order_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $order_file "# Scan chains after global placement. Each SDFH feeds QN into the next SI, so the data inverts at every flop."
puts $order_file "chain\tposition\tinstance"
set lengths {}
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 741 "Ports scan_in\[$chain\] and scan_out\[$chain\] must both exist."
  }

  # Take an equal share of flops, west to east, up the west half and down the east half
  set last [expr {($chain + 1) * $total / $chains}]
  set stripe [lrange $flops $first [expr {$last - 1}]]
  set first $last
  set half [expr {[llength $stripe] / 2}]
  set order [concat [snake [lrange $stripe 0 [expr {$half - 1}]] $bin] \
                    [lreverse [snake [lrange $stripe $half end] $bin]]]
  lappend lengths [llength $order]

  # Buffer the chain input at its pin
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set loads {}
  foreach pin [$in_net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set source [[[lindex $loads 0] getInst] getFirstOutput]
    if {[$source getNet] eq "NULL"} {
      $source connect [odb::dbNet_create $block "scan_chain_in_$chain"]
    }
    set net [$source getNet]
  } elseif {[llength $loads] == 0} {
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $in_net
    set net [odb::dbNet_create $block "scan_chain_in_$chain"]
    [$buffer findITerm Y] connect $net
    place_at_port $buffer $in_port
  } else {
    utl::error FLW 742 "scan_in\[$chain\] already drives logic, so it can't start a chain."
  }

  # Stitch the flops
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_q_[$flop getName]"]
    }
    set net [$output getNet]
    puts $order_file "$chain\t$position\t[$flop getName]"
    incr position
  }

  # Drive the chain output through a port buffer in place of its tie cell
  set out_net [$out_port getNet]
  set driver [net_driver $out_net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
  } else {
    if {$driver ne "NULL"} {
      if {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 743 "scan_out\[$chain\] is driven by logic, so it can't end a chain."
      }
      odb::dbInst_destroy [$driver getInst]
    }
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $out_net
    place_at_port $buffer $out_port
  }
  set input [$buffer findITerm A]
  set tie_net [$input getNet]
  if {$tie_net ne "NULL"} {
    $input disconnect
    set tie [net_driver $tie_net]
    if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [$tie getInst]
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  $input connect $net
}
close $order_file

# Power the new buffers
global_connect

utl::info FLW 744 "Scan chains: $total flops in $chains chains of [lsort -integer -unique $lengths] flops."
