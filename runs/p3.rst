p3: CI flow from a clean build
==============================

``make ci-flow`` ran from an empty build folder through synthesis, floorplan and placement, the
flow checks in both modes, the floorplan check and both checks on bad inputs, and passed. The
stages took about 4 minutes for synthesis, 3 for the floorplan and 6 for placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - utilization at the floorplan
     - 51.97%
   * - core
     - 211.680 x 264.600 um (1.250)
   * - scan flops, chains
     - 6,928 in 8 chains of 866
   * - setup at the slow corner
     - WNS -37.2 ps, TNS -94.9 ps
   * - early sign-off on the placed database
     - PARTIAL, with lock, placement (taps), exceptions, constrained and sdc passed

The project's scan shift simulation shifted its pattern through all eight chains of the placed
database at the listed lengths.

The same flow gave -24.1 ps in p2. Global placement runs on 8 threads, and its result is not
repeatable to the picosecond. The shift-mode hold paths and the SRAM input hold at the fast
corner were not looked at, since the clock tree is not built.
