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
