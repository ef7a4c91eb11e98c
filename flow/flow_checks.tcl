# Flow checks after placement

set failures 0

# Report one failure
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

# Load the placed design with one mode's constraints, as written
# Reading the committed SDC here, not the flow's canonical copy, shows any name in it that
# matches nothing in the placed netlist.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
puts "Reading $::env(CHECK_SDC)"
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {WARNING STA-\d+\].*not found} $line]} {
    fail "$::env(CHECK_SDC) names something that is not in the design: $line"
  }
}

# Check that every endpoint is constrained and clocked
puts "Checking constraints"
if {![check_setup -verbose]} {
  fail "check_setup reports unconstrained endpoints, unclocked registers or loops in $::env(CHECK_SDC)"
}

# Check the macros
puts "Checking macros"
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name is turned [$inst getOrient]"
  }
  if {[$box yMin] % 48 != 0} {
    fail "$name puts its pins off the M4 tracks (y [$box yMin])"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
        [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# Check the supplies
puts "Checking supplies"
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne $type)} {
      fail "[$inst getName]/[[$pin getMTerm] getName] is on no $type net"
    }
  }
}

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "$net is not one connected grid: $message"
  }
}

if {$failures > 0} {
  puts "Flow checks: $failures failures"
  exit 1
}
puts "Flow checks: all passed for $::env(CHECK_SDC)"
