Run r12
=======

Run r12 laid out the RTL with the four interface-rule mends from an empty
``build/``, with ``NUM_CORES=8``, on a new machine whose stages took about
their release 1.1 times. It is the first layout of the tree of run ct3
(``ct3.rst``) and of the ECO's port-register leaf step (``flow/eco_window.tcl``,
commit 0976bfa).

Two checkouts shared the run. Synthesis, floorplan and placement ran at
commit 378f0ca, whose inputs to those stages are those of 0976bfa, and the
build was copied for two trees: 378f0ca's and the ct3 tree of commit
aec31b2 (378f0ca with branch ``window``). Each went to global route, and
the ct3 tree went on. Its detailed routing ran at aec31b2, and the ECO,
trim, finish, GDS and ``make signoff SIGNOFF_ARGS=--record`` at 0976bfa.
Every stage's stamp holds the hashes of its inputs, and those of 0976bfa
match them all, so ``make signoff`` on a checkout of 0976bfa with this
build reruns nothing.

Stages
------

==================  ==========  ==================================================
Stage               Time        Notes
==================  ==========  ==================================================
synthesis           1.7 min     49,837 cells
floorplan           3.0 min
placement           15.0 min    global placement 9.0 min, setup +16.4 ps (ideal
                                clocks, ``flow/place_report.tcl``)
clock tree          8.1 min
global route        17.5 min    no overflow, 20.94% of resources
detailed route      74.4 min    0 violations, peak 32.4 GB
ECO                 19.0 min    16 swaps, 7 leaves sized, 2 buffers sized up,
                                26 nets routed with every other wire held, one
                                repair round of 1 net
trim                2.1 min     no path under 5 ps, no swap
finish and GDS      7.7 min
sign-off            48.0 min    whole ``signoff run`` (32.0 min) and the own
                                checks
==================  ==========  ==================================================

Placement repeated run r10's (``r10.rst``): the tree stage of 378f0ca gave
r10's figures to the tenth of a ps, and that of aec31b2 gave ct3's.

Choice of tree
--------------

Both trees were routed globally by the flow, and routed globally again in
a session of their own (``global_route`` after ``flow/grt_pre.tcl``) to
write parasitics (``estimate_parasitics -global_routing``) for
``tests/physical``. Slow corner unless marked.

================================  =====================  =====================
Figure                            tree of 378f0ca        ct3 tree (aec31b2)
================================  =====================  =====================
port-register window, SS / FF     60.1 / 48.2 ps         59.6 / 54.5 ps
port registers from the mean      -13.6 to +18.4 ps      -9.0 to +22.3 ps
insertion delay (late)            344.8 ps               348.3 ps
flop skew                         70.5 ps                72.8 ps
SRAM clock lead                   15 of 19, 6.2 to       18 of 19, 6.6 to
                                  40.7 ps                39.2 ps
hold buffers                      6.29%                  6.61%
flow's setup after repair         +0.3 ps                +0.8 ps
================================  =====================  =====================

The ct3 tree went on for its SRAM lead. Its window's late end was the north
strip's ``north_stage`` registers, 60 of them 20 to 22 ps after the mean.
Their leaves were among those that the tree stage had given BUFx24 because
they came early on the placement estimate, and the north strip comes later
once routed (``ct3.rst``). That is why the ECO now gives BUFx12f back to a
delayed leaf whose port registers come more than 12 ps late on the
extracted wires (commit 0976bfa); on these global-route parasitics it
chose the two leaves of those registers and brought them to +13.2 and
+13.4 ps.

Routed, before the ECO
----------------------

``tests/physical`` on ``5_3_route_noeco.odb`` with the ECO's extraction
(``5_4_eco.spef``):

===========================  =================================  ===========
Figure                       r12, routed, before the ECO        Limit
===========================  =================================  ===========
insertion delay (late)       314.2 ps (223.7 at FF)             350 ps
flop skew, less CPPR         71.6 ps (59.2 at FF)               80 ps
port-register window         59.0 ps (52.0 at FF)               60 ps
SRAM clock lead              17 of 19, 7.4 to 36.7 ps           20 to 40 ps
hold buffers                 6.61% (5,874)                      under 10%
===========================  =================================  ===========

ECO
---

The ECO's extraction read setup -13.9 ps at SS before its swaps and
+10.7 ps after them (16 swaps), and hold -13.9 ps at FF, on ``pass_out``'s
scan input, which ``flow/flow.sdc`` times with the scan enable free. The
leaf step found 50 BUFx24 leaves with port registers and gave BUFx12f to
the seven above +12 ps, the north strip's leaves 137 to 141, 151 and 152
(+15.0 to +18.5 ps). Hold repair then found 9 endpoints under its 5 ps
margin and added no cell; the worst hold at FF read +1.4 ps. Run r10's ECO
had added 351 hold buffers on port paths into late port registers, whose
745 nets did not route (``r10.rst``). Why the ct3 tree leaves so much less
hold to repair on the routed wires was not traced. Here 16 cells changed, and their
26 nets routed among the held wires with 150 markers after the first pass
and none after the second. The check found 13 end-of-line markers on
``clknet_5_28_0_clk_regs``, the net above the resized leaves, and one
repair round routed it clean. The stage's final timing read setup +10.7 ps
at SS and hold +1.4 ps at FF, so the trim found nothing to do.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran the whole ``signoff run`` in
both modes and then the project's own checks. The checkout had no locked
limits beside it, so that run read ``lock`` as not applicable and ended in
SIGNOFF PASS with 28 checks passed. With the lock in place,
``signoff run signoff/duffel_mlag.toml --record`` (its own ``--out``) then
ran the whole command once more on the same build and ended in
**SIGNOFF PASS** with 29 checks passed, none failed, and five with
nothing to judge (frozen, antenna, rebuilt, levels, and record, whose
figures this run wrote). The two runs' figures agree but for the RTL
simulation time, and both wrote the same ``runs/signoff.csv``. The excerpt
is ``r12-signoff.txt``.

=====================================  ============================================
Figure                                 r12, sign-off
=====================================  ============================================
setup, ``func``, SS / TT / FF          +6.9 / +137.9 / +210.2 ps
hold, both modes, SS / TT / FF         +21.5 / +12.2 / +4.6 ps
setup, ``shift``, SS                   +4,943 ps
port skew, ``func``, SS / TT / FF      13.9 / 14.1 / 16.9 ps (at most 47.15)
clock-pin slew, TT                     40.6 ps at ``rst_n_q`` (at most 60)
data slew                              303.5 ps at SS (at most 320)
static IR drop                         VDD 2.07%, VSS 1.69% (at most 3%)
wire length                            945,164 um
power (workload)                       187.0 mW
=====================================  ============================================

The own checks on ``6_final.odb`` and its SPEF: the four-state reset check
passed, the scan shift passed through all eight chains (1,210 and 1,211
flops), and each failed on its bad input. ``tests/physical`` gave:

===========================  =================================  ===========
Figure                       r12, final database                Limit
===========================  =================================  ===========
insertion delay (late)       313.8 ps (215.1 at FF)             350 ps
flop skew, less CPPR         71.6 ps (51.4 at FF)               80 ps
port-register window         59.0 ps (43.4 at FF)               60 ps
SRAM clock lead              17 of 19, 7.2 to 36.6 ps           20 to 40 ps
hold buffers                 6.61% (5,881)                      under 10%
SLVT share                   4.30%                              at most 32%
utilization                  54.07%
===========================  =================================  ===========

The window's ends are ``u_tx_arbiter.port_data[96]`` (north, +13.9 ps from
the register mean midway) and ``u_lane0.stage1_key[215]`` (west,
-12.8 ps). Their clock paths part at the first trunk node, where 8.8 ps of
pessimism is common, so OCV adds about 32 ps to their 26.7 ps spread of
midway arrivals, and the window meets its limit by 1.0 ps. The same pair
set the window at 59.0 ps before the ECO. The ECO's leaf step took the
north edge's latest port register from +19.8 to +12.2 ps from the mean
(``doc/windows.rst``), but those registers were not an end of the window,
so it did not move the window here.

Lane 0's banks 2 and 3 missed the SRAM lead at 7.2 and 7.3 ps. They share
their first buffer, ``sram_clk_buf_3``, at the level-2 node
``clkbuf_2_3_1_clk_regs``, and its routed net runs about 80 um north to
the two pin buffers (22.6 fF and 2.3 kOhm in the SPEF, one segment of
1.47 kOhm). On the global-route parasitics the two led by 29.0 and 28.9 ps,
so the routed net costs them about 22 ps. Both hang buffers are BUFx12f in
SLVT, the fastest flavour, so no swap of the same footprint brings them
earlier; a buffer of their own, or a node nearer them, would. Sign-off hold
passes at every corner, at the SRAM inputs too. Run r13 (``r13.rst``) took
this build from the ECO on again with a step that moves such a buffer one
node up the tree.

Hand-off
--------

``make handoff`` wrote the ten views from the final database, and
``make handoff-check`` passed on them. It compared them with the first
sign-off run's report, whose figures are those of the run with the lock.
The hand-off netlist and SPEF timed within 1.02 ps of sign-off in every
mode and corner, the timing models matched the routed block to 0.01 ps on
1,626 inputs and 931 outputs at each corner, and the port-register
arrivals agreed with a fresh ``tests/physical`` to 0.00 ps. Each check
failed on its edited view. ``make handoff-list`` and ``make handoff-tables``
(``HANDOFF_RUN_NAME=r12``) wrote ``doc/handoff-manifest.txt``,
``doc/pins.rst``, ``doc/windows.rst``, ``doc/scan-chains.rst`` and
``doc/power.rst``.

.. image:: ../doc/images/r12-routed.png
   :width: 320
   :alt: Routed layout of run r12 without the power grid

.. image:: ../doc/images/r12-congestion.png
   :width: 320
   :alt: Global-route congestion of run r12

Not run
-------

* The tree of 378f0ca past global route, so its routed window is known
  only from run r10 (62.2 ps before the ECO).
* The whole-design ECO route, which r12's 26 nets did not call for.
* A second build of the release commit, so the repeat of this layout from
  the commit alone rests on the stage stamps and on run r10's placement,
  which this run matched.
