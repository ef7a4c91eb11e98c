Runs
====

Each run of the flow that decided something has a short record beside this file. Runs p1 to p4
brought the flow up before the RTL existed. They used a placeholder top with the block's ports,
its 19 SRAM macros behind the real wrappers and about 22,000 cells of registers and XOR trees
between the port registers and the macros. That top was not kept, so their slack says nothing
about the design. Their floorplan, grid, pin and scan results carry over to the real RTL.

WNS and TNS are setup figures at the slow corner after placement, with the SDC's derates and
uncertainty and ideal clocks. Utilization counts standard cells (taps aside) and macros over the
core. Cells are placed standard cells without taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Utilization
     - Die (um)
   * - p1
     - floorplan, power grid failed
     - not timed
     - not timed
     - 22,227 (synthesis)
     - 51.97%
     - 216.000 x 268.920
   * - p2
     - placement, flow checks failed
     - -24.1
     - -57.6
     - 27,533
     - 52.75%
     - 216.000 x 268.920
   * - p3
     - placement, CI flow passed
     - -37.2
     - -94.9
     - 27,533
     - 52.75%
     - 216.000 x 268.920
   * - p4
     - placement, CI flow passed
     - +43.1
     - 0.0
     - 27,717
     - 52.79%
     - 216.000 x 268.920
   * - r1 (first)
     - placement, CI flow passed
     - +10.4
     - 0.0
     - 53,826
     - 52.61%
     - 229.392 x 285.660
   * - r1 (second)
     - placement, CI flow passed
     - -161.8
     - -858.7
     - 54,036
     - 52.65%
     - 229.392 x 285.660
   * - r1 (third)
     - placement, CI flow passed
     - -14.6
     - -32.4
     - 55,407
     - 52.55%
     - 230.256 x 286.740
   * - r2
     - placement, CI flow passed
     - +32.4
     - 0.0
     - 53,022
     - 52.53%
     - 228.960 x 285.120
   * - r3
     - clock tree; global-route repair stalled and was stopped
     - +15.2 (after the tree, placement parasitics)
     - 0.0
     - not counted
     - 54.0%
     - 228.960 x 285.120
   * - r4
     - detailed routing; build lost with its machine
     - -282.3 (global route)
     - -1,042
     - not counted
     - not measured
     - 228.960 x 285.120
   * - r5
     - GDS, ECO and the whole sign-off run
     - +19.2 (sign-off, after the ECO; -16.5 before)
     - 0.0
     - 60,907
     - 54.05%
     - 228.960 x 285.120
   * - r6
     - GDS, ECO and the whole sign-off run
     - +4.4 (sign-off, after the ECO)
     - 0.0
     - 60,674
     - 54.09%
     - 228.960 x 285.120
   * - r7
     - GDS, ECO with new cells and the whole sign-off run (link input,
       queue depth 4)
     - +4.4 (sign-off, after the ECO)
     - 0.0
     - 62,357
     - 54.27%
     - 228.960 x 285.120
   * - r8
     - GDS, ECO and the whole sign-off run (r7 with the SLVT clock tree)
     - +12.4 (sign-off, after the ECO)
     - 0.0
     - 60,720
     - 54.04%
     - 228.960 x 285.120
   * - release 1.0 (1725cb3)
     - GDS, ECO and the whole sign-off run, from an empty build (strip leaf
       buffers, the replay gate in SLVT); slack failed
     - -2.3 (sign-off, after the ECO)
     - -4.9
     - 60,756
     - 54.06%
     - 228.960 x 285.120
   * - release 1.0 (ed2dc54)
     - ECO to GDS again with a 10 ps setup margin, the whole sign-off run
       (SIGNOFF PASS) and the hand-off
     - +6.2 (sign-off, after the ECO)
     - 0.0
     - 60,756
     - 54.06%
     - 228.960 x 285.120
   * - release 1.0, clean build (ed2dc54)
     - GDS, ECO and the whole sign-off run from an empty build; placed
       differently from the release build, routing failed (7 end-of-line
       markers from the ECO route)
     - +11.6 (sign-off, after the ECO)
     - 0.0
     - 60,848
     - 54.06%
     - 228.960 x 285.120
   * - r9
     - ECO stopped, its route not converging (SRAM hang buffers by
       flavour, on release 1.0's placement)
     - -19.1 (global route)
     - not read
     - not read
     - not read
     - 228.960 x 285.120
   * - release 1.1 attempt (54d6ac9)
     - stopped in the ECO stage: its new check counted markers that the
       checker makes at its own tile edges (105 of 115)
     - +11.1 (the ECO's own extraction)
     - 0.0
     - not read
     - not read
     - 228.960 x 285.120
   * - release 1.1 (1eb2aed)
     - clean build, GDS with the ECO's repair round, the whole sign-off run
       (SIGNOFF PASS) and the hand-off
     - +11.1 (sign-off, after the ECO)
     - 0.0
     - 60,871
     - 54.08%
     - 228.960 x 285.120
   * - r10 (1da20ff)
     - clean build of the four interface-rule mends, routed clean, ECO
       stopped, its route not converging (745 nets after 351 hold buffers)
     - +13.6 (the ECO's own extraction)
     - not read
     - 60,721
     - 54.02%
     - 228.960 x 285.120
   * - r11 (378f0ca)
     - r10's routed design again through the ECO, whose whole-design route
       of 720 nets converged, and the trim; sign-off lost with the machine
     - +12.9 (the trim's own extraction)
     - not read
     - not read
     - not read
     - 228.960 x 285.120
   * - r12 (0976bfa)
     - clean build of the mended RTL with the ct3 tree, GDS, ECO with the
       port-register leaf step, the whole sign-off run (SIGNOFF PASS) and
       the hand-off; SRAM lead 17 of 19
     - +6.9 (sign-off, after the ECO)
     - 0.0
     - 61,050
     - 54.07%
     - 228.960 x 285.120
   * - r13 (db5450f)
     - r12 again from the ECO on, with the SRAM first-buffer lift: GDS, the
       whole sign-off run and the hand-off; release 1.2
     - +8.9 (sign-off, after the ECO)
     - 0.0
     - 61,050
     - 54.07%
     - 228.960 x 285.120

From r3 on, WNS and TNS are taken where the row says, with the clock tree built. Each run's
record (``r3.rst`` to ``r13.rst``, ``release-1.0.rst`` and ``release-1.1.rst``) gives the stage and the tool of each figure. Trials that
changed one stage on a saved database have records of their own: ``eco1.rst`` (the ECO with
new cells on r6), ``eco2.rst`` (buffers sized up for slew on r8), ``ct1.rst`` and ``ct2.rst`` (clock structures on r6's and r7's placements) and ``ct3.rst``
(the port-register window on r10's tree).
