r7: the link input, the frozen outline and the hold ECO
=======================================================

Run r7 is the first run of the RTL with the link input and link-state
mirroring (review cases S2 and S4, findings R15 to R19), with the update queue
at depth 4. It also carries the floorplan gap between the two logical-port
tables, the clock layers on M5 to M7, a 30 ps hold margin on the SRAM inputs
at the tree stage and the ECO stage that adds hold cells on the routed
database. The tree scripts are r6's. It was built by ``make gds`` with
``NUM_CORES=8`` from the committed files.

========================================  ==========================================================
Change                                    What it answers
========================================  ==========================================================
``link_*`` input, 256 mirror-pending      review cases S2 and S4, findings R15 to R19
bits, walk with a reserved window entry
and a mirror read slot
``UPDATE_QUEUE_DEPTH`` 4                  the cell count after the change (``runs/depth.rst``)
core taken at its frozen size             the outline goal (65,280 to 65,282 um2), which a larger
(``OUTLINE_CORE``)                        netlist would otherwise have grown
0.96 um between the stacked port tables   r6's M4 spacing marker where the two tables abutted
(``MACRO_STACK_GAP``)
``set_routing_layers -clock M5-M7``       clock nets routed on any layer: ``MIN_CLK_ROUTING_LAYER``
before global routing                     was set but read by no script
28 ps hold uncertainty on the SRAM clock  r6's 8 SRAM address pins at -12.5 ps at FF, and the error
pins for the tree stage's repair          between estimate and extraction there (``runs/ct1.rst``)
ECO hold repair with new cells            last hold misses on the routed database (``runs/eco1.rst``)
========================================  ==========================================================

Flow up to global routing
-------------------------

Synthesis gave 49,810 cells. The floorplan kept the frozen die of
228.960 x 285.120 um and reached 52.01% utilization with 9,686 scan flops,
and the floorplan check passed with the tables 0.96 um apart. Placement ended
with 53,668 cells, 52.63% utilization and a setup WNS of +35.5 ps on ideal
clocks.

The tree stage ran r6's scripts. Hold repair, now to 30 ps at the SRAM
inputs, left 6,471 hold buffers (7.47% of cell area) and the flow's estimate at
setup -20.9 ps and hold +9.2 ps. ``tests/physical`` on the tree's placement
estimate:

======================  ======================================  ============
Figure                  r7 tree, placement estimate             Limit
======================  ======================================  ============
insertion delay         362.8 ps slow, 250.6 ps fast            350 ps
flop skew               71.1 ps slow, 59.2 ps fast              80 ps
port registers          -33.9 to +37.1 ps slow, -15.6 to        within 30 ps
                        +42.5 ps fast
SRAM clock lead         9 of 19 inside, -20.5 to +77.4 ps       20 to 40 ps
======================  ======================================  ============

Hold buffers by class after the tree (``tests/physical/hold_classes.sh``):
2,870 on SRAM inputs (3.31% of cell area), 1,267 on scan inputs (1.46%), 2,287
on port paths (2.64%) and 47 flop to flop (0.05%).

Global routing ended without overflow (20.8% of the resources used). Its
repair left setup at -34.7 ps (TNS -212.5 ps) on 8 endpoints, all
``pass_in`` to ``u_pass_through.north_stage``, and hold at -10.2 ps at FF on
``north_stage[199]``. Each of those paths carries two HB4xp67 hold cells
behind its input buffer, the second driving a 5.4 fF wire at 109 ps of slew,
because the north strip's registers are clocked late against the mean that
the port budgets count from::

   input external delay     519.00   877.92
   input1086/Y (BUFx2)       43.77   967.24
   hold20705/Y (HB4xp67)    116.29  1084.08
   hold15052/Y (HB4xp67)    163.56  1247.92
   north_stage[173]/D                1250.39   slack -34.69

Detailed routing and the ECO
----------------------------

Detailed routing took 85 minutes on 8 threads (peak 32 GB) and ended with no
violation. The first pass left 20,854, about as many as r6's 21,323, so the
gap between the port tables cost the router nothing, and the M4 marker of r5
and r6 is gone.

The ECO stage timed the routed design at -41.7 ps of setup and -3.3 ps of hold
on its extraction. Its 37 swaps of the same footprint for setup and 7 SLVT
swaps of drivers near the slew limit brought setup to 0.0 ps. One swap of a
hold cell was refused because it would have taken hold to -17.3 ps. Hold
repair with new cells then added 5 cells on 10 nets, which alone were routed
again (1 violation in the first pass, none at the end), while the 65,892 other
nets kept their wires. The flow's own timing after the ECO read setup +0.1 ps
and hold +19.8 ps at SS, and hold +4.8 ps at FF.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` passed 25 checks and failed three
(``runs/r7-signoff.txt``). ``slack`` and ``routing`` failed only on their
pending rows from r6, which nothing failed under any more, so the hold misses
at the SRAM address pins and the M4 marker are closed, and those rows were
removed. ``clocks`` failed on port skew and clock slew at the north strip.

========  ==========  ==========  ==========  ==========  ==========  ==========
Mode      setup SS    setup TT    setup FF    hold SS     hold TT     hold FF
========  ==========  ==========  ==========  ==========  ==========  ==========
func      +4.4 ps     +140.4 ps   +214.9 ps   +14.1 ps    +6.8 ps     +0.5 ps
shift     +4,706 ps   +5,023 ps   +5,189 ps   +14.1 ps    +6.8 ps     +0.5 ps
========  ==========  ==========  ==========  ==========  ==========  ==========

==============================  ==================================  ==================================
Check                           r6 after its ECO                    r7 after its ECO
==============================  ==================================  ==================================
``slack`` (hold)                8 SRAM address pins, -12.5 ps at    passed, +0.5 ps at FF
                                FF
``routing``                     1 M4 spacing marker                 passed
``clocks``                      14 clock pins over 60 ps at TT      26 pins over 60 ps at TT (79.3
                                (64.2 ps); port skew 45.8 ps        ps); port skew 48.0 to 51.6 ps
                                against 47.2                        against 47.15
``ir``                          VDD 2.04%, VSS 2.27%                2.53% (worst rail)
power                           185 mW                              185.7 mW
==============================  ==================================  ==================================

Own checks
----------

The four-state reset check and the scan shift through all eight chains of the
routed netlist passed, and each failed on its bad input. ``tests/physical`` on
``6_final.odb`` and ``6_final.spef``:

====================  =====================================  ===================================  ==============
Figure                r6                                     r7                                   Limit
====================  =====================================  ===================================  ==============
insertion delay       358.7 ps slow, 237.7 ps fast           354.2 ps slow, 250.0 ps fast         350 ps
flop skew             72.3 ps slow, 56.6 ps fast             86.8 ps slow, 73.7 ps fast           80 ps
port registers        -22.3 to +45.8 ps slow, -12.9 to       -38.9 to +48.0 ps slow, -22.1 to     within 30 ps
                      +40.2 ps fast                          +51.6 ps fast
SRAM clock lead       3 of 19 inside, -18.3 to +70.9 ps      2 of 19 inside, 1.9 to 76.9 ps       20 to 40 ps
hold buffers          7.09% (6,447)                          8.08% (7,368)                        under 10%
SLVT share            3.89%                                  3.72% (2,322 of 62,357)              at most 32%
utilization           54.09%                                 54.27%                               reported
====================  =====================================  ===================================  ==============

Hold buffers by class on the routed database: 3,712 on SRAM inputs (3.96% of
cell area), 1,376 on scan inputs (1.53%), 2,227 on port paths (2.53%) and 53
flop to flop (0.06%). The 30 ps margin at the tree stage put 842 more buffers
on the SRAM inputs than r6 had, and no SRAM input needed one after routing.

The tree missed on the routed design in the same places as on its estimate,
and worse at the north strip: the late end of skew, the port window and
insertion delay is ``u_pass_through.north_stage[399]``. Several leaf buffers of
the full north strip stand up to 27 um outside it, so their leaf nets run on
M2 and M3 at about twice the resistance that the estimate assumes, and the
worst of them gives 79.3 ps of clock slew at TT.

East edge
---------

In r6's placement 142 of the 218 decision registers stood more than 20 um
from the east edge (58.8 um on average, some at x = 95 um), while the east
half of the middle band had a cell density of 0.14 against 0.42 to 0.47 in
its west half. Their output paths have at least 196 ps of setup slack and
their inputs at least 617 ps, so a placement region at the east edge
(12 um deep, y = 94 to 185 um) would cost them nothing and shorten their
branch. The lanes' resolve stages sit at x = 151 to 156 um, the centre of
the channels that feed them, and moving them east would lengthen the paths
from the western banks, so they stay. The region was not run: in r7 the late
end of the tree moved to the north strip, and run r8 changes the tree first.

Not done
--------

* The clock targets. Run r8 takes the tree of ``runs/ct2.rst`` (SLVT clock
  buffers, each SRAM pin over two buffers, no leaf moves), which met
  insertion delay, skew and the port window on global-route parasitics of
  r7's placement.
* The east-edge placement region above.
