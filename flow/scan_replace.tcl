# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  utl::error FLW 701 "Port scan_en is missing, so the scan flops have no enable."
}
set enable_net [$enable_port getNet]

# Replace each DFFHQN and DFFLQN by its SDFH or SDFL twin
# ODB swaps masters only between equal pin lists, so each flop is rebuilt under its own name.
set replaced 0
set added_area 0
foreach flop [$block getInsts] {
  set master [$flop getMaster]
  if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge size suffix]} {
    continue
  }
  set twin [$db findMaster SDF${edge}${size}_$suffix]
  if {$twin eq "NULL"} {
    utl::error FLW 702 "[$flop getName] is a [$master getName], which has no scan twin."
  }
  set name [$flop getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr replaced
  set added_area [expr {$added_area + [$twin getWidth] * [$twin getHeight] - [$master getWidth] * [$master getHeight]}]
}

# Refuse any register left without scan
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDF|ICG)} [$master getName]]} {
    utl::error FLW 703 "[$inst getName] is a [$master getName], which no scan chain can take."
  }
}

set dbu [$block getDbUnitsPerMicron]
utl::info FLW 704 [format "Scan replacement: %d flops, %.1f um2 added." $replaced [expr {$added_area / double($dbu * $dbu)}]]
