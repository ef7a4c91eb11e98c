ct3: the port-register window on r10's tree
===========================================

Run r10 missed the port-register window on its routed database before the
ECO, 62.2 ps at SS against the limit of 60 ps (``r10.rst``). The same report
on r10's tree stage database (``4_cts.odb``, estimated parasitics) read
63.9 ps. This trial changed the tree stage's hooks on r10's placement and
saved tree, and judged every change with ``tests/physical`` on the tree
stage's database. The routed design, the ECO and sign-off were not run.

Cause
-----

The window pairs the latest late arrival at a port register with the
earliest early arrival at another, and the 5% derates on the part of the two
clock paths below their common node add about 28 ps to the spread of midway
arrivals. On r10's tree database the port registers lay -13.9 to +21.3 ps
from the register mean, and both ends were east output registers::

   Window at slow: 63.9 ps, late u_lane1.dec_data[69]$_DFF_P_/CLK against early
   u_lane0.dec_data[16]$_DFF_P_/CLK, 15.8 ps of common pessimism removed at clkbuf_0_clk_regs/Y

The leaf nets do not make the spread. The builder's leaf buffers receive the
clock between 259 and 287 ps (midway, slow corner), and each leaf adds 23 to
32 ps. The late end has two parts.

* Lane 1's banks 2 to 7 hang their SRAM clocks on the south-east level-2
  node ``clkbuf_2_1_1_clk_regs`` through six first buffers (BUFx12f and
  BUFx16f, 2.3 fF each). That node's stage took 29.7 ps against 24 to 25 ps at
  the other three level-2 nodes. With the six inputs taken off the node, every
  leaf below it came 7 ps earlier, among them the east output registers of
  lane 1 and the eastern half of ``pass_out``.
* The east side of the die has no level-5 node. ``clkbuf_5_15_0_clk_regs``
  stands at x = 155 um and reaches its leaves at x = 170 to 206 um over
  75 um, and ``clkbuf_5_26_0_clk_regs`` drives 93 um. Their far leaves are
  13 to 21 ps after the mean.

The early end is the near leaf of those long nets (``clkbuf_leaf_170``, right
beside ``clkbuf_5_26_0``, -13.7 ps) and the western leaves of lane 1's input
registers (-10 to -13 ps).

Two checks were made before any change. A weaker leaf buffer delays its
leaf but unloads the node above and brings every other leaf on that node
earlier. BUFx12f, BUFx16f and BUFx24 have the same input capacitance
(2.34 fF), and BUFx24 puts a 30-register leaf about 5 ps after BUFx12f. The
builder's dummy loads on level-5 nodes move a branch by 1.4 to 2.4 ps each.

The SRAM sizing step of ``flow/cts_post.tcl`` was also found to measure on
broken parasitics. ``replace_cell`` drops the estimate of every net on the
swapped cell, so the node above lost its wire while the sizes were compared.
On r10's tree a swap without a new estimate moved a neighbouring leaf 11.5 ps
early.

Changes
-------

All in ``flow/cts_post.tcl``.

===============================  ================================================================
Change                           Effect
===============================  ================================================================
SRAM pairs share a buffer        the two macros of a facing pair (clock pins 5 um apart) hang on
                                 one first buffer when it stands at a register-tree node, so
                                 that node carries half the SRAM inputs
SRAM sizes measured afresh       each size is set on all first buffers at once and measured after
                                 a new estimate, and the best is then kept for each buffer
early port leaves delayed        a register-tree leaf whose port registers come more than 4 ps
                                 before the mean gets BUFx24 in place of BUFx12f, and goes back if
                                 that takes it further from the mean (50 of 50 kept)
===============================  ================================================================

Trials
------

Trials p0 to e9 ran the hooks again on r10's saved tree (``4_0_tree.odb``)
with ``flow/cts_post_only.tcl``, without repair. Rows ct3a and ct3 are
``make cts`` on the branch, with repair. Slow corner unless marked,
placement estimate.

======  ===========================================  ===========  ===============  =========  ======  ===============
Trial   Settings                                     Window       Port registers   Insertion  Skew    SRAM lead
                                                     SS / FF      (ps from mean)   (ps)       (ps)
                                                     (ps)
======  ===========================================  ===========  ===============  =========  ======  ===============
r10     r10's tree stage (``4_cts.odb``)             63.9 / 52.0  -13.9 to +21.3   343.5      72.7    19, 21.0 to 36.9
p0      r10's hooks again                            63.3 / 51.5  -14.0 to +20.8   342.9      72.2    19, 20.9 to 36.8
e1      first buffers BUFx10 or BUFx12 (1.2 fF)      59.7 / 49.6  -13.9 to +18.1   338.3      70.0    15, 15.2 to 46.2
e3      SRAM pairs share a buffer                    60.2 / 49.4  -14.0 to +18.4   338.7      70.0    18, 19.8 to 36.9
e5      e3, early leaves delayed, strips left out    57.4 / 45.8  -11.4 to +17.8   338.7      70.0    19, 20.4 to 37.5
e6      e3, early leaves delayed                     54.9 / 45.8  -9.4 to +17.6    338.7      70.0    19, 20.6 to 37.7
e7      e6, SRAM sizes measured afresh               54.9 / 45.8  -9.4 to +17.6    338.7      70.0    19, 21.7 to 37.6
e8      e7, dummy loads off late level-5 nodes       54.9 / 45.9  -12.8 to +15.4   335.9      70.0    19, 21.6 to 37.5
ct3a    e7 with repair (``make cts``, 5f58b32)       54.9 / 45.8  -9.4 to +17.7    338.7      69.9    19, 21.6 to 37.5
e9      e7, pairs share only on register-tree nodes  54.9 / 45.8  -9.6 to +17.4    338.7      70.0    19, 20.8 to 37.8
ct3     e9 with repair (``make cts``, 5d9229a)       54.9 / 45.8  -9.6 to +17.5    338.7      69.9    19, 20.8 to 37.8
======  ===========================================  ===========  ===============  =========  ======  ===============

The weaker first buffers of e1 unloaded the nodes, but lane 0's banks 4 and
7 and the replay buffer came too late on their long wires, and a correction
pass left lane 1's bank 1 at 46.2 ps. The first two tries at the leaf trim
compared sizes without a new estimate, so each swap dropped the wire of the
node above and the leaves measured later read up to 21 ps early. They were
stopped, and the trim now swaps every leaf, estimates once and puts back the
leaves that got worse. In e8 the dummy load came off
``clkbuf_5_26_0_clk_regs`` too, whose near leaf then came 3.4 ps earlier, so
the window did not move and the change was not kept.

Result
------

``tests/physical`` passes every figure on the tree stage's database of commit
5d9229a (``make cts``).

================================  ==============================  ==============================  ===========
Figure                            r10, ``4_cts.odb``              ct3, ``4_cts.odb``              Limit
================================  ==============================  ==============================  ===========
port-register window, SS / FF     63.9 / 52.0 ps                  54.9 / 45.8 ps                  60 ps
port registers from the mean      -13.9 to +21.3 ps               -9.6 to +17.5 ps
insertion delay (late), SS / FF   343.5 / 234.4 ps                338.7 / 231.2 ps                350 ps
flop skew, SS / FF                72.7 / 59.6 ps                  69.9 / 56.5 ps                  80 ps
SRAM clock lead                   19 of 19, 21.0 to 36.9 ps       19 of 19, 20.8 to 37.8 ps       20 to 40 ps
hold buffers                      6.04% (5,164)                   6.24% (5,343)                   under 10%
SLVT share                        4.33%                           4.31%                           at most 32%
setup / hold WNS (func, est.)     -14.1 / +9.0 ps                 -8.1 / +10.0 ps
================================  ==============================  ==============================  ===========

The tree stage's own repair found 52 setup endpoints in both runs and ended
at -8.1 ps after legalization (r10: -13.5 ps). Hold repair found 4,788
endpoints against 4,737. By class (``tests/physical/hold_classes.sh``) the
SRAM inputs took 2,106 buffers (r10: 1,971), the port paths 1,953 (1,928),
the scan inputs 1,250 (1,227) and flop-to-flop paths 34 (38). The SRAM
inputs gained most, most likely because the south-east registers that launch
into lane 1's banks now come earlier while those banks keep their lead. The
delayed input registers in the west cost only 25 more buffers on port paths.
The tree stage took 13.5 minutes beside a detailed route of another build
(r10's took 10.6).

Global route
------------

The one global route ran on ct3a (commit 5f58b32), in which every facing
pair shared its buffer. The tree stage's database was routed globally with
``flow/grt_pre.tcl`` and the flow's settings (no overflow, 5.5 minutes),
``estimate_parasitics -global_routing`` wrote the SPEF, and
``tests/physical`` read it at both corners::

   Window at slow: 53.4 ps, late u_rx_skid.port_data[106]$_DFF_P_/CLK against early
   u_tx_arbiter.port_data[54]$_DFF_P_/CLK, 10.7 ps of common pessimism removed at wire15036/Y

=============================  ================================
Figure                         ct3a, global-route parasitics
=============================  ================================
port-register window, SS / FF  53.4 / 49.1 ps
port registers from the mean   -8.9 to +15.6 ps
insertion delay, SS / FF       338.5 / 234.0 ps
flop skew, SS / FF             69.8 / 56.2 ps
SRAM clock lead                17 of 19, 2.0 to 38.5 ps
=============================  ================================

The two misses were lane 0's banks 4 and 5 (2.4 and 2.0 ps ahead). Their
shared wire from ``clkbuf_leaf_1_clk`` carried a 3.1 kOhm segment in the
SPEF, against 1.65 kOhm on the like wire of banks 6 and 7. Run r10's routed
design has the separate wires of banks 4 and 5 on M3 for 85 um, beside the
pass-through bus, and they were its two misses there too (18.4 and 17.0 ps).
On that resistive wire the second load cost about 20 ps, and a pair on the
gates' tree gives the window nothing, so ct3 shares a buffer only at a
register-tree node. With that rule the lead on the estimate stays 19 of 19,
and banks 4 and 5 are back on wires of their own. The final tree (ct3) was
not routed globally, since one global route was allowed.

At global route the early end of the window is the transmit port register,
whose gate stays on the gates' tree and parts from the other port registers
at the first trunk node, with 10.7 ps of common pessimism instead of
15.8 ps. Hanging that gate on the register tree is the next step if the
routed window comes out near its limit.

Estimate against routing
------------------------

On r10 the routed design moved leaves against the mean differently by
region. Relative to the estimate, the north strip's leaves under
``clkbuf_5_28_0`` and ``clkbuf_5_29_0`` came 7 to 17 ps later once routed,
and most western leaves below ``clkbuf_2_2_1_clk_regs`` 4 to 9 ps earlier.
Adding r10's shift of each register to ct3's estimate puts the routed
window near 55 ps, from ``lane0.dec_data[16]`` at -11.9 ps to ``pass_out``
at +15.3 ps, with the 28 ps that OCV added on r10. That is a projection, not
a measurement. It is why the strip leaves are delayed like any other,
although the north strip comes later once routed: left out (trial e5), they
set the early end on the estimate.

Not run
-------

Detailed routing, extraction, the ECO and sign-off were not run on this
tree, and the final tree was not routed globally, so the window on the
routed design is not known.
