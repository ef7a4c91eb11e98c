ct2: SLVT clock buffers and SRAM pins over two buffers, on r7's placement
=========================================================================

Run r7's tree missed insertion delay (362.8 ps), the port-register window
(-33.9 to +37.1 ps) and the SRAM lead (9 of 19 pins) on the placement
estimate. At global route its north strip registers came late enough that
hold repair put buffers on ``pass_in``, and 8 paths into
``u_pass_through.north_stage`` missed setup. This trial changed the clock
tree stage on r7's placed database and judged each change twice with
``tests/physical``: on the placement estimate after the tree stage, and on
global-route parasitics. For the second, a copy of the tree stage's database
was routed globally with ``flow/grt_pre.tcl`` and the platform's layer
settings, ``estimate_parasitics -global_routing`` wrote a SPEF, and
``tests/physical/run.sh`` read that SPEF for both corners.

Cause
-----

The tree is 9 buffers deep from ``clk`` to a register. The builder roots it at
the middle of the die, 143 um north of the clock pin, so two long-wire
repeaters and the root come first, and in LVT the root's input was already at
92 ps. Five levels of the builder's tree and the leaf follow at about 30 ps
each. In SLVT every stage is faster, which took about 45 ps off the
registers' mean.

On global-route parasitics both ends of the flop skew and of the port-register
window lay in the north strip. The earliest register is driven directly by
``clkbuf_5_31_0_clk_regs``, a buffer of the builder's last level, over 90 um.
The strips are full where the pass-through registers stand, so the legalizer
moved several leaf buffers up to 27 um from their registers, to the mouths of
the macro channels. Their leaf nets are routed on M2 and M3 (46 and 36 ohm/um,
against the 19 ohm/um of M5 that the estimate assumes), and they came out
later and slower than estimated::

   trial s1 (below)
   clkbuf_leaf_152_clk_regs  30 registers, centroid (126.8, 280.3), buffer at (145.8, 272.7)
   u_pass_through.north_stage[55]  +31.2 ps from the mean on the estimate, +42.0 ps at global route, slew 93.5 ps

The post-tree script moved leaves that were more than 15 ps off the mean to
trunk nodes up to 80 um away. Each such move adds a long wire to a trunk node,
and without the moves the flop skew fell from 62.1 to 50.0 ps on the estimate
and from 80.4 to 49.1 ps at global route.

Each SRAM pin was driven from a BUFx12f at its tree node over up to 163 um of
wire. That wire drives no buffer, so global routing treats it as a leaf net
and puts it on any layer from M2 up. In r7 the SRAM clock pins' slew reached
384 ps at global route, and 3 of 19 pins kept their lead.

Changes
-------

========================  ====================================================  =====================
Change                    Effect                                                File
========================  ====================================================  =====================
SLVT clock buffers        the builder, its repair and the SRAM hang buffers in  ``flow/cts.mk``,
                          SLVT; LVT and RVT buffers barred during the tree      ``flow/cts_pre.tcl``
SRAM pins over two        the node buffer drives the long wire to a second      ``flow/cts_post.tcl``
buffers                   BUFx12f beside the macro's clock pin, so the long
                          wire routes with the trunk on M5 to M7
no leaf moves             the builder's leaves stay on the nodes it chose       ``flow/cts_post.tcl``
========================  ====================================================  =====================

The specification named LVT for the clock tree, and this changes that choice.
The clock network's 977 buffers (958 in r7, in LVT) move the SLVT share from
3.70% to 5.38% of cells after the tree stage (limit 32%). On their own (s1)
they took insertion delay from 362.8 to 311.6 ps on the estimate and from
371.1 to 324.2 ps at global route. ``flow/cts_post.tcl`` has 435 lines,
against 476 before.

Trials
------

Slow corner unless marked. Port registers are given from the registers' mean
at the slow and the fast corner. "Tree" is the placement estimate after the
tree stage, "GR" the global-route parasitics of the same database. Trials
without repair have no hold buffers. The global routes ran without
``pin_access``, and r7's row was measured the same way on its own tree stage
database.

======  =================================  =====  =========  ======  ===============  ===============  ====  =======
Trial   Settings                           Stage  Insertion  Skew    Ports slow       Ports fast       SRAM  Hold
                                                  (ps)       (ps)    (ps)             (ps)             lead  share
======  =================================  =====  =========  ======  ===============  ===============  ====  =======
r7      r7's tree stage, LVT, with repair  tree   362.8      71.1    -33.9 to +37.1   -15.6 to +42.5   9     7.47%
r7                                         GR     371.1      87.4    -47.0 to +40.4   -28.0 to +47.2   3     7.47%
s1      SLVT buffers                       tree   311.6      62.1    -31.0 to +31.1   -15.6 to +40.2   5     none
s1                                         GR     324.2      84.1    -42.1 to +42.1   -26.9 to +51.7   5     none
s2      s1, SRAM pins over two buffers     tree   314.2      62.1    -28.1 to +34.0   -14.1 to +41.8   17    none
s2                                         GR     323.8      80.4    -40.7 to +39.7   -26.3 to +48.7   16    none
s3      s2 without the leaf moves          tree   307.7      50.0    -11.1 to +27.7   -7.3 to +35.3    17    none
s3                                         GR     307.5      49.1    -25.2 to +23.9   -10.6 to +32.3   17    none
s3r     s3 with repair (the committed      tree   307.7      50.0    -11.1 to +27.6   -7.3 to +35.2    17    6.25%
        flow)
s3r                                        GR     305.4      43.3    -21.2 to +21.3   -9.8 to +25.5    14    6.25%
d20r    s3r, leaves of 20 registers        tree   320.3      60.7    -22.5 to +28.3   -12.9 to +30.5   17    6.53%
        within 25 um
d20r                                       GR     333.6      61.0    -23.6 to +37.3   -14.2 to +35.4   14    6.53%
======  =================================  =====  =========  ======  ===============  ===============  ====  =======

Smaller leaves (d20r) were meant to shorten the strip leaves' nets, and they
did: at global route only 3 clock pins stayed over 60 ps of slew (two
registers driven straight from buffers of the last level, and the replay
buffer's pin). But the builder made 401 buffers for the free tree instead of
281, and every figure of the table came out worse. A builder run with ``-sink_clustering_levels 2`` gave
the same tree as the current settings (281 buffers, and 6 to 7 buffers on a
clock path as the builder counts them).

Result
------

With the committed flow (s3r) the aims for insertion delay (320 ps) and flop
skew (60 ps) are met at global route, and the port registers are within
25 ps of the mean at slow. The hold buffers fell from 6,471 to 5,346
(7.47% to 6.25% of standard-cell area), and the tree stage's hold repair
left hold at +8.8 ps and setup at -11.9 ps on its estimate. Trials s3 and s3r
are the same tree before and after hold repair, and their spread at global
route (skew 49.1 and 43.3 ps, 17 and 14 SRAM pins in the lead, a latest fast
port register at +32.3 and +25.5 ps) is what the legalization of the repair
moves.

Open
----

* The SRAM lead is missed. At global route 14 of 19 pins are 20 to 40 ps
  ahead of the mean. ``u_lane0.g_orphan[4]`` and ``[5]`` came 13 to 17 ps
  later than on the estimate, ``u_lane1.g_orphan[0]`` and ``[1]`` lead by
  18.5 and 18.0 ps, and the replay buffer's pin misses the lead in every
  trial (2.4 ps behind the mean in s3r), because its gate adds about 60 ps and no node within
  130 um is early enough. The gate in SLVT (trial s4, otherwise s3) took the
  pin from 2.2 ps behind to 8.4 ps ahead of the mean at global route, still
  outside the lead, and was not kept.
* Clock-pin slew is over 60 ps at global route on four strip leaves
  (``clkbuf_leaf_152``, ``_204``, ``_224`` and ``_225``, up to 98.6 ps), on
  the register that ``clkbuf_5_31_0_clk_regs`` drives directly over 90 um,
  and on the replay buffer's pin behind its gate (63.7 ps). r7 has the same
  leaves over 60 ps. Leaves of 20 registers (d20r) cured the strip leaves at
  the cost of the other figures. Room for the leaf buffers in the strips,
  which is a placement matter, is the other way and was not tried.
* The port window at the fast corner is at the aim's edge (+25.5 ps) and over
  the limit in trial s3 (+32.3 ps).
* Global-route repair, detailed routing and extraction were not run. The
  routed and extracted figures, the setup paths into
  ``u_pass_through.north_stage`` and the fast-corner hold will come from the
  next full run.
