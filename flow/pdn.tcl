# Power grid on M8 and M9

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Followpins and M9 straps
# Each rail has a 1.6 um M9 strap every 5.4 um. Both rails then cross every row segment of
# 5 um or more (the tap step drops the narrower ones) and every macro several times. At 0.4 ohm
# a square this gives each rail about 1.4 ohm a square along M9 and, with the M8 straps below,
# 3 ohm a square across, which keeps the mesh's own drop between bumps 50 um apart near 0.5% at
# the macro rows' 2.5 W/mm2 (an estimate, since no drop analysis runs before routing).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}

# Join the followpins to M9 by stacks two cuts wide, so that they take few M3 to M7 tracks.
# V6 and V8 cuts need a pitch of at least 0.078 and 0.114 um, which pdngen does not keep unaided.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2
pdngen

# Add M8 straps, each centred on a followpin of its own rail
# pdngen takes the M8 straps of a grid for the layer that must cross the followpins, and M8
# runs parallel to them, so it finds no connection anywhere. The straps are therefore drawn
# after the first pass. A strap 0.288 um wide keeps clear of the stacks on the rails 0.27 um
# to either side. Each rail gets one every 2.16 um, VSS 0.81 um (three rails) above VDD.
set block [ord::get_db_block]
set core [$block getCoreArea]
set m8 [[ord::get_db_tech] findLayer M8]
set first_rail [$core yMax]
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
      set first_rail [expr {min($first_rail, ([$box yMin] + [$box yMax]) / 2)}]
    }
  }
}
set half_width 144
foreach net {VDD VSS} offset {0 810} {
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  for {set y [expr {$first_rail + $offset}]} {$y + $half_width <= [$core yMax]} {incr y 2160} {
    odb::dbSBox_create $wire $m8 [$core xMin] [expr {$y - $half_width}] [$core xMax] [expr {$y + $half_width}] STRIPE
  }
}

# Join M8 to M9, and the SRAM supply pins to M9
# The fakeram VDD and VSS pins are M4 stripes across the whole macro. They reach the M9 straps
# that cross the macro through the same narrow stacks, wherever an M8 strap of the other rail
# leaves room.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh -existing
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 2
