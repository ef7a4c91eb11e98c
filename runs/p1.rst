p1: power grid on M8 and M9
===========================

The first grid put 1.6 um straps on both M8 and M9 and joined the M2 followpins to M9 by stacked
vias. pdngen stopped after about a minute::

   [WARNING PDN-0178] Remaining channel (2.1600, 99.0810) - (213.8400, 103.6890) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Variants without cut limits or with straps every 5.4 um failed the same way. Without M8 only two
narrow channels were left. pdngen takes the first strap layer above the followpins (M8) as the
one that must cross them. M8 runs parallel to the rails, and a wide M8 strap of one rail lies over
whole rails of the other, whose stacks then have nowhere to go.

The grid is now built in two passes. The first has the followpins, M9 straps of 1.6 um every
5.4 um for each rail and the M2 to M9 stacks. The M8 straps, 0.288 um wide and every 2.16 um for
each rail, are then drawn centred on followpins of their own rail, so that they leave the stacks
of the neighbouring rails 0.27 um away free. A second pass with an existing grid joins M8 to M9
and the SRAM M4 pins to M9. The two remaining channels were rows less than 5 um wide in the
margins and between macro backs, which the tap step now drops (``-row_min_width 5``). Every
row segment of 5 um or more has both rails' M9 straps across it.

.. list-table::
   :header-rows: 1

   * - Grid
     - Result
   * - M8 and M9, 1.6 um every 10.8 um
     - PDN-0179, 61 channels
   * - M9 only, 1.6 um every 5.4 um
     - PDN-0179, 2 channels (narrow rows)
   * - M9 as above, M8 drawn on own rails, narrow rows dropped
     - built; VDD and VSS each one connected grid (PSM-0040)

The stacks are two cuts wide, and V6 and V8 cuts came out at a pitch of 114 nm. The static drop
was not analysed, because the flow has no routed design yet.
