Run r13
=======

Run r13 is run r12 (``r12.rst``) again from the ECO on, with the ECO's SRAM
first-buffer lift (``flow/eco_sram_lead.tcl``, commit db5450f). A copy of
r12's build, whose stages up to detailed routing were built from an empty
``build/``, ran ``make gds`` and then ``make signoff SIGNOFF_ARGS=--record``
and ``make handoff`` with ``NUM_CORES=8`` at db5450f, with the locked
limits beside the checkout. Every stage's stamp matches the inputs of
db5450f, so on a checkout of it this build reruns nothing.

Change
------

Run r12 missed the SRAM clock lead at lane 0's banks 2 and 3 (7.2 and
7.3 ps against 20 to 40). The two share their first buffer,
``sram_clk_buf_3``, at the level-2 node ``clkbuf_2_3_1_clk_regs``, and its
routed net to their pin buffers made them about 22 ps later than on the
global-route parasitics; both buffers were already the fastest flavour. The
ECO now moves such a first buffer's input one node up the tree, to the net
that feeds the node's buffer, when that node's own stage brings every pin
below it into 20 to 40 ps and the node stands within 10 um. On the ECO's
extraction::

   eco_sram_lead: sram_clk_buf_3 (u_lane0.g_orphan\[2\]..., u_lane0.g_orphan\[3\]...) at 7.2 to
   7.3 ps, node clkbuf_2_3_1_clk_regs 21.4 ps and 0.8 um away, 28.6 to 28.7 ps above it, moved

The step changes no cell, so the nets of the node and of the one above it,
``clknet_2_3_1_clk_regs`` and ``clknet_2_3_0_clk_regs``, were routed again
with the ECO's other nets.

ECO
---

As in r12, the ECO's extraction read setup +10.7 ps at SS after its 16
swaps, and the leaf step gave BUFx12f to the same seven north strip leaves.
Hold repair found 9 endpoints under its 5 ps margin and added one hold
buffer. With the two lifted nets, 28 nets routed among the held wires, with
139 markers after the first pass and none after the second; the check found
13 end-of-line markers on ``clknet_5_28_0_clk_regs`` as in r12, and one
repair round routed it clean. The stage's final timing read setup +13.0 ps
at SS and hold +1.4 ps at FF, and the trim found nothing to do. The ECO
took about 19 minutes, and finish and GDS 5.7.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran the whole ``signoff run`` in
both modes, with the locked limits compared, and ended in **SIGNOFF PASS**
with 29 checks passed, none failed, and five with nothing to judge
(frozen, antenna, rebuilt, levels, and record, whose figures this run
wrote, ``runs/signoff.csv``). The run took about 31 minutes. The excerpt is
``r13-signoff.txt``.

=====================================  ============================================
Figure                                 r13, sign-off (r12)
=====================================  ============================================
setup, ``func``, SS / TT / FF          +8.9 / +140.5 / +211.9 ps (+6.9 / +137.9 /
                                       +210.2)
hold, both modes, SS / TT / FF         +22.5 / +12.2 / +5.2 ps (+21.5 / +12.2 /
                                       +4.6)
setup, ``shift``, SS                   +4,943 ps
port skew, ``func``, SS / TT / FF      13.6 / 16.6 / 19.5 ps (at most 47.15)
clock-pin slew, TT                     40.6 ps at ``rst_n_q`` (at most 60)
data slew                              303.5 ps at SS (at most 320)
static IR drop                         VDD 2.07%, VSS 1.69% (at most 3%)
wire length                            945,165 um
power (workload)                       187.0 mW
=====================================  ============================================

The own checks on ``6_final.odb`` and its SPEF: the four-state reset check
passed, the scan shift passed through all eight chains (1,210 and 1,211
flops), ``tests/physical`` met every figure, and each failed on its bad
input. So ``make signoff`` ended with exit status 0.

===========================  =================================  ===========
Figure                       r13, final database (r12)          Limit
===========================  =================================  ===========
insertion delay (late)       313.8 ps (313.8)                   350 ps
flop skew, less CPPR         71.6 ps (71.6)                     80 ps
port-register window, SS     59.0 ps (59.0)                     60 ps
port-register window, FF     46.7 ps (43.4)                     60 ps
SRAM clock lead              19 of 19, 23.9 to 36.9 ps          20 to 40 ps
                             (17 of 19, 7.2 to 36.6)
hold buffers                 6.61% (5,881)                      under 10%
SLVT share                   4.30%                              at most 32%
utilization                  54.07%
===========================  =================================  ===========

Lane 0's banks 2 and 3 lead by 29.0 and 28.8 ps, against the predicted
28.6 and 28.7. The lift also moved every other pin by at most 0.4 ps at SS,
since the register mean rose from 271.4 to 271.7 ps. At FF the two lead by
10.9 and 10.7 ps; the lead is a slow-corner aim, and hold at the SRAM
inputs passes at FF.

Hand-off
--------

``make handoff`` wrote the ten views from the final database, and
``make handoff-check`` passed on them. The hand-off netlist and SPEF timed
within 1.03 ps of sign-off in every mode and corner, the timing models
matched the routed block to 0.01 ps on 1,626 inputs and 931 outputs at
each corner, and the port-register arrivals agreed with a fresh
``tests/physical`` to 0.00 ps. Each check failed on its edited view.
``make handoff-list`` and ``make handoff-tables`` (``HANDOFF_RUN_NAME=r13``)
wrote ``doc/handoff-manifest.txt``, ``doc/pins.rst``, ``doc/windows.rst``,
``doc/scan-chains.rst`` and ``doc/power.rst``.

.. image:: ../doc/images/r13-routed.png
   :width: 320
   :alt: Routed layout of run r13 without the power grid

Not run
-------

* A build of the release commit from an empty ``build/`` in one go: the
  layout rests on r12's stages up to detailed routing and r13's from the
  ECO on, whose stamps match the commit's inputs.
