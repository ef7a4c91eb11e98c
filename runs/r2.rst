r2: RTL with the update queue at depth 6
========================================

With the update queue at six entries and the transmit port data clocked through a gate that the
pop enables, the RTL synthesized to 49,252 cells (19 macros, 9,866 flops). The outline shrank
with it, and the placed design met setup at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells at the floorplan (scan netlist)
     - 7,491.0 um2, of which 719.2 um2 came with the scan flops
   * - core, die
     - 224.640 x 280.800 um (1.250), 228.960 x 285.120 um
   * - utilization at the floorplan, placed
     - 51.95%, 52.53%
   * - placed cells
     - 53,022
   * - WNS, TNS (slow corner, ideal clocks)
     - +32.4 ps, 0
   * - worst paths by kind
     - +32.4 ps register to register (``u_lane1.stage5_decision[6]``), +295.8 ps from an input
       (``pass_in`` to stage 1), +164.1 ps to an output (``dec1_data[2]``)
   * - hold at the fast corner (ideal clocks)
     - -11.7 ps at ``u_lane0.u_port_table.u_macro/addr_in[3]``, -3.28 ns in all
   * - scan chains
     - 8 of 1,233 to 1,234

The transmit paths from ``tx_ready`` that bound r1 no longer show among the worst. Every hold
miss is at an SRAM input (address and write data), all within 12 ps, which the SRAM clocks set
early by the clock tree are meant to cover. The run passed the flow checks in both modes, the
floorplan check, the early sign-off (lock, placement, exceptions, constrained and sdc) and the
project's scan shift simulation through all eight chains.
