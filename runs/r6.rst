r6: fixes for the sign-off misses of r5
=======================================

Run r6 rebuilds every stage from the committed files with five changes, each aimed at a miss of
run r5's sign-off. Figures are at the slow corner unless marked, and sign-off's unless the text
names the flow's own report or ``tests/physical``.

Changes
-------

========================================  ==========================================================
Change                                    Miss of r5 that it answers
========================================  ==========================================================
``tx_data[127]`` driven high in the       ``rtl``: synthesis tied the bit high (every north beat has
RTL; the queue and the port register      ``som`` set), while the unreset 128-bit port register of
hold bits 126:0                           the RTL started unknown
Synthesis without FSM extraction          ``rtl``: the sequencer's ``kind`` and ``phase`` registers
(``SYNTH_ARGS = -noabc -nofsm``)          were re-encoded one-hot, which left 625 registers without
                                          a partner and 172 more differing
``SLEW_MARGIN = 30``                      ``electrical``: 59 pins over 320 ps (up to 431 ps) on the
                                          pass-through, where global route had seen none
Scan inputs repaired as if 50 ps early    ``slack``: ``scan_in[0]`` to the first flop of its chain
(``flow/flow.sdc`` only)                  missed hold by 20.5 ps
Bump lattice centred on the die           ``ir``: VSS drop 3.16% at the south-west SRAMs
(``flow/bumps.tcl``)
========================================  ==========================================================

Two of them were tried before the run. ``signoff run --only rtl`` on the new synthesized netlist
passed all 7 items, and ``signoff run --only ir`` on r5's routed design with the centred lattice
gave VDD 2.03% and VSS 2.64%. With the other rail on the outer points, VSS read 3.30%.

Flow
----

Synthesis gave 48,977 cells (45,272 without buffers and ties). Placement reached a setup WNS of
+81.3 ps on ideal clocks (r5: +30.3 ps), 52,866 cells and 52.57% utilization, and repair with
repair added 3,936 buffers on 1,882 nets.

The clock tree builder and ``flow/cts_post.tcl`` ran as in r5: 4 root buffers out, 7 of 227
leaves moved (1 put back), and the SRAM pins hung with 16, 12 and 8 moves in the three
correction passes. Hold repair added 5,430 buffers (r5: 5,994). The flow's estimate after the tree
was setup -24.3 ps and hold +9.3 ps.

Global routing ended without overflow (20.7% of the resources used). Its repair found no slew
miss left, cleared 58 setup misses (-96.3 ps, all at ``u_pass_through.north_stage``) by taking
out 53 buffers, and ended hold at +5.6 ps (RSZ-0064 at ``u_tx_arbiter.fifo_head``, within its
10 ps margin). Detailed routing took 105 minutes on 8 threads beside other work (peak 33 GB) and
left 1 violation, the same M4 spacing marker as in r5. The ECO stage's 8 setup swaps took the
flow's setup from -7.1 to +1.2 ps.

.. image:: ../doc/images/routed.png
   :width: 400
   :alt: Routed layout of r6 without the power grid

.. image:: ../doc/images/congestion.png
   :width: 400
   :alt: Global-route congestion of r6; the macros block M1 to M4 and read as full

Both pictures come from ``make route-images`` (``flow/save_route_images.tcl``), reduced to
640 pixels.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran the whole command twice. The first run, after the
ECO stage's 8 setup swaps, printed SIGNOFF FAIL with 22 checks passed. ``rtl`` and ``ir``
failed only on their pending rows, which nothing failed under any more and which were then
removed. ``clocks`` failed on a new miss, now listed, and ``electrical`` was open on one pin
(``u_pass_through.pass_out[316]/D`` at 324 ps against 320 ps). The ECO stage then also swapped
the drivers of pins over 304 ps for SLVT, here the BUFx3 ``place13019`` that drives that pin,
which took it to 309 ps. The second run, recorded in ``runs/signoff.csv``, passed 24 checks and
failed only on the electrical row, which was removed (``signoff run --only electrical`` then
passed). ``routing``, ``slack`` and ``clocks`` are open. Slack was the same in both runs.

========  ==========  ==========  ==========  ==========  ==========  ==========
Mode      setup SS    setup TT    setup FF    hold SS     hold TT     hold FF
========  ==========  ==========  ==========  ==========  ==========  ==========
func      +4.4 ps     +137.3 ps   +207.8 ps   +12.2 ps    +6.8 ps     -12.5 ps
shift     +4,756 ps   +5,101 ps   +5,266 ps   +12.2 ps    +6.8 ps     -12.5 ps
========  ==========  ==========  ==========  ==========  ==========  ==========

==============================  ==================================  ==================================
Check                           r5 after its ECO                    r6 after its ECO
==============================  ==================================  ==================================
``rtl``                         tx_data[127] and 797 registers      passed (10,373 of 10,550 registers
                                differ                              proved, 177 on random runs)
``ir``                          VDD 1.53%, VSS 3.16%                VDD 2.04%, VSS 2.27%
``electrical`` (data slew)      59 pins, worst 431 ps               passed, worst 309 ps
``slack`` (hold)                scan_in[0], -20.5 ps at SS          8 SRAM address pins, -12.5 ps at
                                                                    FF
``clocks``                      passed                              14 clock pins over 60 ps at TT
                                                                    (64.2 ps); port skew 45.8 ps
                                                                    against 47.2
``routing``                     1 M4 spacing marker                 the same marker
power                           185 mW                              185 mW
==============================  ==================================  ==================================

The clock slew miss is one leaf, ``clkbuf_leaf_220_clk_regs``, which drives the south edge's
receive registers. In a trial session on the routed design, its BUFx12f in SLVT took the worst
pin's slew (the worst over the slow, typical and fast corners) only from 66.8 to 64.4 ps, so that
swap was not made. A stronger driver has another footprint and needs routing.

The hold misses are at ``u_lane0.g_orphan[1]`` and the replay buffer's address pins. At FF the
launching flop ``u_lane0.orphan_address[6]`` is clocked at 175.6 ps and the SRAM at 240.0 ps, so
the 50 ps hold of the pin is not met by a path of three cells (an inverter that is already RVT, a
placement buffer and the flop). The path has 643 ps of setup slack, but no swap of the same
footprint adds 12.5 ps there, and added buffers need routing that keeps the other wires.

The M4 marker lies where the two port-table macros abut. ``u_lane1.u_port_table.u_macro``
(8.208 to 24.928 um by 12.96 to 54.96 um) and ``u_lane0.u_port_table.u_macro`` (54.96 to
96.96 um) are both mirrored with their pins on the east edge, so lane 0's ``rd_out[0]`` sits at
the corner of lane 1's macro. A gap between the two is the fix for the next floorplan.

Own checks
----------

``tests/physical`` on ``6_final.odb`` and ``6_final.spef``:

====================  =====================================  ===================================  ==============
Figure                r5                                     r6                                   Limit
====================  =====================================  ===================================  ==============
insertion delay       328.5 ps slow, 233.7 ps fast           358.7 ps slow, 237.7 ps fast         350 ps
flop skew             38.4 ps slow, 40.4 ps fast             72.3 ps slow, 56.6 ps fast           80 ps
port registers        -13.3 to +20.9 ps slow                 -22.3 to +45.8 ps slow, -12.9 to     within 30 ps
                                                             +40.2 ps fast
SRAM clock lead       5 of 19 inside, -9.9 to +75.4 ps       3 of 19 inside, -18.3 to +70.9 ps    20 to 40 ps
hold buffers          7.50% (6,694)                          7.09% (6,447)                        under 10%
SLVT share            5.06%                                  3.89% (2,362 of 60,674)              at most 32%
utilization           54.05%                                 54.09%                               reported
====================  =====================================  ===================================  ==============

The late end of the tree and of the port window is the east edge's decision registers
(``u_lane0.dec_data``). The tree of r6 showed the same on the placement estimate right after it
was built (393.5 ps and +53.1 ps), with or without the SRAM pins hung on it, so it comes from
the tree builder's result on r6's placement and not from the SRAM hanging. The scan shift
through all eight chains of the routed netlist and the four-state reset check passed, and each
failed on its bad input.

Hand-off views
--------------

``make handoff`` wrote all ten views from r6's finished database in 11 minutes. Both SDC files
read back on the hand-off netlist and SPEF with the worst slacks of the mode constraints (func:
setup +4.47 ps and hold +12.17 ps at slow, setup +208.00 ps and hold -12.46 ps at fast). The
timing models have no arc on 38 ports: the 25 unread ``rx_data`` bits, the 12 fixed ``tx_data``
bits and ``scan_en``, which the function mode holds at 0. The views carry the misses above.

``make handoff-check`` then failed on every timed output of all three models, while the inputs
matched the routed block to 0.01 ps. The latest output time was 1.02 to 1.07 times the block's,
which looked like the 5% late derate of the function SDC. It was not. The writer's SDC copy with
every derate set to 1.0 gave a byte-identical model, and so did one with the derate lines
dropped. The error follows the port load instead, about 27 ps on the 10 fF decision ports and 10
to 15 ps on the 5 fF ports at SS. ``write_timing_model`` takes each output's latest arrival,
which includes the SDC's ``set_load``, and adds the output driver's delay into the top level's
load on top of it, counting from the driver's delay into the port wire alone::

   loaded dec0_valid max_rise 458.88 max_fall 456.00 min_rise 436.21 min_fall 433.16
   model  dec0_valid rise 485.69 fall 478.01   (table at 10 fF plus the 0.419 fF pin)

The writer also keeps the max arrivals only, so the models had no early clock-to-output arc. On
a design without parasitics its tables come out exact, which is why the error went unseen.

The hand-off script now keeps the writer's tables and moves each output table, per edge, to the
block's latest arrival at the SDC's port load, and writes a second, early model per corner
moved to the earliest arrival, to be read with ``read_liberty -min``. The derate lines are
dropped from the writer's SDC copy as well, because the arrivals are now taken from it. The
views were written again from the same database into a folder of their own.

=========  ========================  ========================  ==========================
Corner     latest output, before     earliest output, before   every arc, after
=========  ========================  ========================  ==========================
SS         +10.3 to +27.2 ps         +29.9 to +47.6 ps         within 0.01 ps
TT         up to +17.7 ps            +21.4 to +34.2 ps         within 0.01 ps
FF         up to +12.5 ps            +16.0 to +25.9 ps         within 0.01 ps
=========  ========================  ========================  ==========================

The check now passes with its bad runs failing as intended, the early model's included. The
tables keep the output driver's slope, so away from the SDC's loads the models drift. On six
outputs at SS they were up to 1.9 ps late between no load and 30 fF, which the check does not
cover, and the output transition tables are not compared.

Not done
--------

* ECO repair with new cells. A second trial on r5's routed database (225 new or resized cells,
  452 nets without wires, global routing in incremental mode) read all 647,401 guides and
  reached 1.1 million violations at 30% of detailed routing's first pass, at 35 GB, and was
  stopped. Detailed routing rerouted every net rather than the 452.
* The SRAM clock lead. On r5's routed design nearly all the error lies in the long wire from
  each pin's BUFx12f to the SRAM pin, which the router takes for a leaf net and puts on any
  layer from M2 to M7 (53 ps faster to 27 ps slower than the estimate). A branch that ends on a
  buffer beside the macro stays on M5 to M7 with the trunk. That change, with nodes picked by a
  fitted branch model and the pin buffer sized to trim, put 18 of 19 pins inside the lead on
  r6's saved tree (placement estimate, without repair). It is kept on the branch
  ``cts-sram-branches`` and has not been routed.

``r6-signoff.txt`` beside this file holds an excerpt of the second sign-off run's output.
