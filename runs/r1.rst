r1: first runs of the RTL
=========================

The RTL synthesized to 49,581 to 51,524 cells (19 macros, about 10,400 flops, 26 clock gates)
while its units were still being finished, and went through ``make ci-flow`` three times with
every check passing. The outline followed the netlist, as it will until RTL freeze. Every
timing figure below is at the slow corner after placement with ideal clocks, and the SRAM timing
rests on typical-only views, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
     - Third run
   * - scan flops replaced, area added
     - 10,340, 753.8 um2
     - 10,385, 757.1 um2
     - 10,385, 757.1 um2
   * - standard cells at the floorplan (scan netlist)
     - 7,628.7 um2
     - 7,677.2 um2
     - 7,843.3 um2
   * - core, die
     - 225.072 x 281.340, 229.392 x 285.660 um
     - the same
     - 225.936 x 282.420, 230.256 x 286.740 um
   * - utilization at the floorplan, placed
     - 51.97%, 52.61%
     - 52.05%, 52.65%
     - 51.92%, 52.55%
   * - placed cells
     - 53,826
     - 54,036
     - 55,407
   * - WNS, TNS
     - +10.4 ps, 0
     - -161.8 ps, -858.7 ps
     - -14.6 ps, -32.4 ps
   * - scan chains
     - 8 of 1,292 to 1,293
     - 8 of 1,298 to 1,299
     - 8 of 1,298 to 1,299

In the second run all 20 worst paths start at ``tx_ready``, whose 424 ps budget leaves about
450 ps for a fanout of 129 hold enables of the transmit port register::

   424.0  424.0 ^ input external delay
    82.4  560.2 ^ _61042_/Y (OA21x2_ASAP7_75t_R)
   150.2  710.4 ^ place14135/Y (BUFx2_ASAP7_75t_L)
   191.8  902.2 ^ _74923_/Y (OA211x2_ASAP7_75t_R)
   135.0 1037.3 ^ _74924_/Y (AO21x1_ASAP7_75t_R)
  -161.8   slack (VIOLATED)

The registers are fenced in the north strip as planned, and the placer put the OA211 of each bit
next to the arbiter's data in the band, 24 fF of wire away. Without ``tx_ready`` the worst
slack is +47 ps from register to register (``u_lane1.stage5_decision``), +296 ps from an
input and +101 ps to an output (``dec1_data``). The flow repairs setup only after the clock
tree, so the path is left to that repair. The enable needs a buffer tree, and the muxes belong
next to their registers.

Hold at the fast corner, with ideal clocks, misses by up to 11 ps at SRAM write data
(``u_lane1.g_orphan[0]...wd_in[60]``), 3.5 ns in all, which is what the plan's early SRAM clocks
are for. The placed design passed the early sign-off (lock, placement, exceptions, constrained
and sdc in both modes) and the project's scan shift simulation through all eight chains.

In the third run the same paths miss by 14.6 ps at most, and the rest of the 20 worst paths
start at the receive skid buffer's ``port_valid`` and meet by 7 ps or more. A trial global route
of the second run's placement had no overflow, with 21.7% of the M2 to M7 capacity used.

The stages took 1 minute for synthesis, 3 for the floorplan and 14 for placement, 8 of them
in global placement, and the checks about 5 more.
