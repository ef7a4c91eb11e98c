r8: the SLVT clock tree on r7's placement
=========================================

Run r8 repeats run r7 from the clock tree stage on, with the tree of
``runs/ct2.rst``: SLVT clock buffers, each SRAM clock pin over two BUFx12f
(one at the picked tree node, one beside the macro), and no leaf moves after
the tree. Synthesis, floorplan and placement are r7's, whose stamps the
content of their inputs left up to date. It ran with ``NUM_CORES=8`` from
the committed files.

Tree and global routing
-----------------------

``tests/physical`` on the tree's placement estimate, against r7's tree on the
same placement:

======================  ===============================  ===============================  ============
Figure                  r7 tree                          r8 tree                          Limit
======================  ===============================  ===============================  ============
insertion delay         362.8 ps slow, 250.6 ps fast     307.7 ps slow, 228.3 ps fast     350 ps
flop skew               71.1 ps slow, 59.2 ps fast       50.0 ps slow, 54.8 ps fast       80 ps
port registers          -33.9 to +37.1 ps slow,          -11.1 to +27.6 ps slow,          within 30 ps
                        -15.6 to +42.5 ps fast           -7.3 to +35.2 ps fast
SRAM clock lead         9 of 19                          17 of 19, -6.8 to +40.7 ps       20 to 40 ps
hold buffers            7.47% (6,471)                    6.25% (5,346)                    under 10%
SLVT share              3.70%                            5.38% (3,234 of 60,157)          at most 32%
======================  ===============================  ===============================  ============

The flow's estimate after the tree stage's repair read setup -11.9 ps and
hold +8.8 ps (r7: -20.9 and +9.2 ps). Global routing ended without overflow
(20.65% of the resources used), and its repair left setup at -13.5 ps with a
TNS of -27.2 ps (r7: -34.7 and -212.5 ps). Detailed routing took 84 minutes
on 8 threads (peak 32 GB) and ended with no violation, from 20,911 after its
first pass.

ECO and sign-off
----------------

The ECO stage found setup at -39.0 ps on its extraction. Its 51 swaps of the
same footprint for setup and 8 SLVT swaps of drivers near the slew limit
brought it to +0.3 ps. Hold repair with new cells added 4 cells on 8 nets,
which alone were routed again, and took the flow's fast-corner hold from
+3.0 to +5.2 ps.

``make signoff SIGNOFF_ARGS=--record`` passed 26 checks and failed two
(``runs/r8-signoff.txt``). Port skew, which r7 missed, now passes at 28.7 ps
against 47.15, and its pending row was removed. ``clocks`` still fails on
clock slew at the north strip, and ``electrical`` fails on two data pins of
the pass-through.

========  ==========  ==========  ==========  ==========  ==========  ==========
Mode      setup SS    setup TT    setup FF    hold SS     hold TT     hold FF
========  ==========  ==========  ==========  ==========  ==========  ==========
func      +12.4 ps    +142.8 ps   +212.7 ps   +21.7 ps    +10.1 ps    +3.6 ps
shift     +4,706 ps   +5,015 ps   +5,173 ps   +21.7 ps    +10.1 ps    +3.6 ps
========  ==========  ==========  ==========  ==========  ==========  ==========

==============================  ==================================  ==================================
Check                           r7 after its ECO                    r8 after its ECO
==============================  ==================================  ==================================
``clocks``                      port skew 48.0 to 51.6 ps against   port skew 28.7 ps, passed; clock
                                47.15; clock slew 79.3 ps at TT     slew 80.0 ps at TT on 24 pins
                                on 26 pins
``electrical`` (data slew)      passed                              2 pins over 320 ps (331.6 and
                                                                    327.3 ps)
``ir``                          2.53%                               2.63% (worst rail)
power                           185.7 mW                            186.5 mW
==============================  ==================================  ==================================

The clock slew misses are the north strip's leaves, as in r7, where the
legalizer put leaf buffers up to 27 um outside the full strip, so their leaf
nets run on M2 and M3. The tree change did not touch that, and smaller leaves
(``runs/ct2.rst``, trial d20r) cured the slew there but worsened every other
clock figure. Room for the leaf buffers inside the strip is a placement fix.
The two data pins are at the south ends of the pass-through's long wires.
The ECO stage swapped 8 such drivers for SLVT on its own extraction, and these
two stayed over on sign-off's. They need a buffer on the wire, which the ECO
stage inserts only for hold so far.

Own checks
----------

The four-state reset check and the scan shift through all eight chains passed,
and each failed on its bad input. ``tests/physical`` on ``6_final.odb`` and
``6_final.spef``, with the tree stage's estimate beside it:

====================  ===============================  ===============================  ============
Figure                r8 tree, placement estimate      r8 routed and extracted          Limit
====================  ===============================  ===============================  ============
insertion delay       307.7 ps slow, 228.3 ps fast     287.7 ps slow, 213.5 ps fast     350 ps
flop skew             50.0 ps slow, 54.8 ps fast       45.0 ps slow, 46.5 ps fast       80 ps
port registers        -11.1 to +27.6 ps slow,          -21.6 to +23.4 ps slow,          within 30 ps
                      -7.3 to +35.2 ps fast            -12.7 to +28.7 ps fast
SRAM clock lead       17 of 19, -6.8 to +40.7 ps       13 of 19, 2.1 to 42.8 ps         20 to 40 ps
hold buffers          6.25% (5,346)                    6.46% (5,692)                    under 10%
SLVT share            5.38%                            5.44% (3,306 of 60,720)          at most 32%
utilization           53.93%                           54.04%                           reported
====================  ===============================  ===============================  ============

Insertion delay, flop skew and the slow corner's port window meet the flow's
own aims (320 ps, 60 ps, 25 ps) on the routed design. The fast corner's port
window (+28.7 ps) is inside the 30 ps limit and over the 25 ps aim. The
routed tree came out 20 ps faster than its estimate, about as r6's did. Hold
buffers by class on the routed database: 2,259 on SRAM inputs (2.54% of cell
area), 1,338 on scan inputs (1.51%), 2,038 on port paths (2.36%) and 57 flop
to flop (0.06%), 1,676 fewer than r7 in all.

Not done
--------

* The SRAM lead (13 of 19) and the north strip's clock slew, above. The two
  data slew pins were cleared afterwards on this database by the ECO stage's
  new sizing step (``eco2.rst``), outside this run's record.
* The east-edge placement region of ``runs/r7.rst``.
