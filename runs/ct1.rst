ct1: a clock structure with branch buffers, tried on r6's placement
====================================================================

Run r6 missed insertion delay (358.7 ps), the port-register window (-22.3 to
+45.8 ps) and the SRAM lead (3 of 19 pins) on its routed tree. This trial
tried a different structure on r6's placed database and tree stage, judged
with ``tests/physical`` on the placement estimate and then on global-route
parasitics. It was not taken into the flow, and run r7 kept r6's tree scripts.

Structure tried
---------------

* A BUFx24 root buffer at the clock pin, so that the 94 um from the pin to the
  first buffer no longer hangs on the port's modelled driver.
* The port registers within 30 um of their edge in runs of at most 240, each
  under a BUFx16f of its own, built by the tree builder as separate subtrees.
* The SRAM clock pins taken off the clock net before the tree, and every run,
  clock gate and SRAM hung afterwards on a BUFx12f branch buffer at a trunk
  node of the registers' tree, with a second BUFx12f beside each macro's
  clock pin. Four correction passes and five rounds of branch-buffer sizing
  set the runs and gates to the mean and the SRAMs 30 ps ahead of it.
* Clock wires estimated on M6 for horizontal and M5 for vertical runs, where
  r6's routed trunk lay (3,680 um on M5, 2,709 um on M6, 154 um on M7). With
  M5 alone r6's estimate read the registers' mean at 340.4 ps, against
  312.9 ps extracted. The split estimate read 331.2 ps.

Trials
------

Slow corner, placement estimate, without repair unless marked. Port offsets
are from the registers' mean arrival.

======  ===========================================  =========  ======  ===============  =======
Trial   Settings                                     Insertion  Skew    Port registers   SRAM in
                                                     (ps)       (ps)    (ps)             lead
======  ===========================================  =========  ======  ===============  =======
t0      r6's flow and estimate                       393.4      76.7    -20.9 to +53.0   6
t0      the same tree, split estimate                384.7      79.4    -23.1 to +53.5   6
t1      BUFx24 root, r6's post-tree script           397.1      76.2    -19.4 to +56.9   8
t6      port runs of at most 240 along each edge     385.1      91.1    -37.8 to +51.1   12
t8      runs, gates and SRAMs hung together          366.3      102.4   -70.3 to +32.1   9
t10     runs only within 30 um of their edge         366.1      67.4    -40.6 to +22.9   15
t11     t10 after hold repair                        369.4      67.5    -40.2 to +22.1   15
t11     the same, global-route parasitics            365.7      112.8   -70.7 to +35.3   4
======  ===========================================  =========  ======  ===============  =======

Trials t2 and t2c (one subtree per edge), t3 and t5 (BUFx16f and BUFx24
trunks) and t9 (the builder's own clustering) were stopped before a full
report: the hang errors reached 119 to 189 ps, or the tree stayed 6 to 7
levels deep.

Result
------

On the placement estimate t11 improved skew and the SRAM lead over r6's
tree, and still missed insertion delay by about 20 ps and the port window by
10 ps. On global-route parasitics the long branches came out much faster
than on the placement estimate, so skew rose to 112.8 ps and only 4 SRAM pins
stayed in the lead. A tree whose branch picks rest on the placement estimate
cannot be routed as it is, and the picks would have to be made or checked on
global-route parasitics. Two parts were kept: the hold margin of the SRAM
inputs (below) and the report of hold buffers by class
(``tests/physical/hold_classes.sh``).

SRAM hold margin
----------------

Over the 2,446 SRAM inputs of r6 with a hold path, the extracted hold slack
at the fast corner fell short of the estimates as follows.

===================================  ==========  ==========  ==========
Estimate                             worst       0.5%        1%
===================================  ==========  ==========  ==========
placement, after the tree            -79.6 ps    -33.4 ps    -27.0 ps
global route                         -70.9 ps    -50.5 ps    -47.7 ps
global route, SRAM clock's own       -48.8 ps    -22.2 ps    -19.8 ps
error taken out
===================================  ==========  ==========  ==========

With the SRAM clock's own error taken out, a repair margin of 10 ps would
have left 5 pins below zero, 25 ps one and 30 ps none. The tree stage
therefore repairs the SRAM inputs to 30 ps (a 28 ps hold uncertainty on the
SRAM clock pins, on top of the flow's 10 ps margin over the constraints'
8 ps), and the ECO stage removes that uncertainty again. The figure assumes
that the SRAM clock keeps its estimate, which r6's tree did not.

Hold buffers by class
---------------------

======================  ==============  ==========================
Class                   r6, routed      t11, after the tree stage
======================  ==============  ==========================
SRAM inputs             2,541           2,702
scan inputs             1,723           1,492
port paths              2,094           2,446
flop to flop            89              76
share of cell area      7.09% (6,447)   7.69% (6,716)
======================  ==============  ==========================

The report fails, as it should, on r6's database with ``--limit 5``.
