Release 1.1
===========

Release 1.1 is commit 1eb2aed, tagged ``v1.1``. A clean checkout of that
commit, with an empty ``build/`` and the locked limits beside it, ran
``make signoff SIGNOFF_ARGS=--record`` and then ``make handoff``, once each,
with ``NUM_CORES=8``. Sign-off ended in **SIGNOFF PASS**: 29 checks passed,
none failed, and five had nothing to judge (frozen, antenna, rebuilt,
levels, and record, whose figures this run wrote). The project's own checks
passed except the SRAM clock lead, which stays open in ``signoff/pending``,
so ``make signoff`` ended with exit status 2 after 11,294 s (3 h 8 min).
This is the first release whose clean build from its own commit signs off. Release 1.0 (``release-1.0.rst``) signed off
only on a build that reused another commit's stages, and its clean build
failed ``routing``.

Changes since release 1.0
-------------------------

* **Placement repeats.** ``flow/macro_place.tcl`` adds the strip groups'
  registers in name order (ea63e4d), where it had used the order of their
  instance handles. The aborted build below and the release build wrote
  bit-identical ``3_place.odb`` and ``5_3_route_noeco.odb``, and the preview
  and the release build bit-identical ``6_final.odb``.
* **The ECO route repairs what its held wires hide.** ``flow/eco_route.tcl``
  still routes the nets of new and resized cells with every other wire held
  as obstructions, and the router does not apply the end-of-line keep-out
  against those. ``flow/eco_repair.tcl`` now checks the rules with
  ``drt::check_drc`` around each routed net, with the held wires back on
  their nets, and routes every net that a marker names again from its
  guides, with the rest held. Up to three rounds run, each routing and check
  in a session of its own, because the router reads the design only once a
  session. ``flow/eco_final.tcl`` then fills and extracts.
* **Bench.** The directed mirror cases for model findings L7 and L9, and the
  update-queue turn rule of ``doc/interface.rst`` (Table updates) with its
  case in ``backpressure``. The three planted faults are ``[[fault]]``
  entries that sign-off's ``faults`` check runs.

An aborted build
----------------

The first clean build after these changes, of commit 54d6ac9, was stopped in
the ECO stage. Its check counted 115 markers around the 95 routed nets, and
it had begun to route 58 nets again. Only 10 of the markers named a routed
net. The other 105 lay on held nets alone, most of them end-of-line
keep-outs of single nets lined up at x = 103.752 um on M3 and y = 103.752 um
on M2. Sign-off's ``routing`` check later passed on the same held wires, so
these markers are the checker's own: they line up as where
``drt::check_drc`` cuts wires at the edges of its tiles. Commit 1eb2aed
counts only markers that name a net of the round.

The fix was first run on a copy of that build (the same routed database),
and ``signoff run --only routing`` passed there before the release build
reached its ECO. The same copy then passed the whole sign-off run, which is
why the release build's figures below were known in advance. Both are
previews, not the release run.

Release build
-------------

====================  ==========  =====================================================
Stage                 Time        Notes
====================  ==========  =====================================================
synthesis             1.8 min     49,791 cells
floorplan             3.7 min
placement             16.4 min    global placement 9.7 min
clock tree            7.4 min
global route          14.1 min    no overflow, 20.65% of resources, setup +0.3 ps
                                  after repair
detailed route        64.2 min    0 violations, peak 32.4 GB
ECO                   29.2 min    26 swaps, 47 cells added or changed, 95 nets routed,
                                  one repair round of 10 nets
finish and GDS        7.0 min
sign-off, own checks  44.7 min    whole ``signoff run`` (routing 32 min) and the own checks
hand-off              9.3 min     ten views
====================  ==========  =====================================================

The ECO stage's own extraction read setup +11.1 ps at SS before and after
hold repair, and hold -13.0 ps at FF before and +3.1 ps after. Its check and
repair printed::

    eco_route: first: 64307 nets held as 2605176 obstructions, 95 to route, 81 s
    eco_route: first: routed, 689 s
    eco_route: check1: 10 markers on 95 nets in 13 boxes, 105 others left out, 79 s
    eco_route: round 1: 10 markers, 10 nets to route again
    eco_route: repair1: 64392 nets held as 2606177 obstructions, 10 to route, 20 s
    eco_route: repair1: routed, 615 s
    eco_route: check2: 0 markers on 10 nets in 4 boxes, 288 others left out, 74 s

The ten markers were six end-of-line markers between two nets on M4 and
M5 and four corner spacings on M4. Two of the ten nets are clock nets of the
register tree.

Results
-------

========  ==========  ==========  ==========  ==========  ==========  ==========
Mode      setup SS    setup TT    setup FF    hold SS     hold TT     hold FF
========  ==========  ==========  ==========  ==========  ==========  ==========
func      +11.1 ps    +140.2 ps   +210.0 ps   +22.0 ps    +13.7 ps    +3.9 ps
shift     +4,724 ps   +5,030 ps   +5,192 ps   +22.0 ps    +13.7 ps    +3.9 ps
========  ==========  ==========  ==========  ==========  ==========  ==========

=============================  =======================  =======================  ===========
Figure                         release 1.0              release 1.1              Limit
=============================  =======================  =======================  ===========
clock-pin slew, TT (sign-off)  49.8 ps                  36.6 ps                  60 ps
data slew, SS (sign-off)       316.6 ps                 301.3 ps                 320 ps
port skew (sign-off)           21.4 ps (FF)             27.4 ps (FF)             47.15 ps
static IR drop                 VDD 2.07%, VSS 1.67%     VDD 2.07%, VSS 1.79%     3%
power (TT, workload)           186.5 mW                 186.5 mW                 reported
routing markers                0                        0                        0
wire length                    931,750 um               928,776 um               reported
control mutants caught         18 of 20                 19 of 20                 70%
insertion delay, SS            284.2 ps                 293.2 ps                 350 ps
flop skew, SS                  34.7 ps                  39.5 ps                  80 ps
port registers, SS             -12.3 to +18.4 ps        -12.2 to +23.2 ps        60 ps window
port registers, FF             -10.4 to +21.4 ps        -10.7 to +27.4 ps        60 ps window
SRAM clock lead                15 of 19                 12 of 19, 16.5 to        20 to 40 ps
                                                        41.8 ps
hold buffers                   6.47% (5,697)            6.61% (5,822)            under 10%
SLVT share                     5.41%                    5.41% (3,292)            at most 32%
utilization, routed            54.06%                   54.08%                   reported
placed cells                   60,756                   60,871                   reported
=============================  =======================  =======================  ===========

.. image:: ../doc/images/release-1.1-routed.png
   :width: 400
   :alt: Routed layout of release 1.1 without the power grid

.. image:: ../doc/images/release-1.1-congestion.png
   :width: 400
   :alt: Global-route congestion of release 1.1; the macros block M1 to M4 and read as full

Both pictures come from ``make route-images``, reduced to 640 pixels.

Hold buffers by class: 2,353 on SRAM inputs (2.65% of cell area), 1,294 on
scan inputs (1.46%), 2,138 on port paths (2.46%) and 37 flop to flop (0.04%).
The four-state reset check and the scan shift through all eight chains
passed, and each failed on its bad input, as did ``tests/physical``. The
excerpt of sign-off and the own checks is ``release-1.1-signoff.txt``.

The SRAM lead is the one own aim missed, with 12 of 19 pins inside 20 to
40 ps at SS. Lane 0's orphan banks 0 and 1 lead by 41.8 ps, and five pins
lead by 16.5 to 18.6 ps (lane 0 banks 3 to 5, lane 1 banks 0 and 1). The tree
and its hang step are those of release 1.0, so the lead moved only with the
placement. Run r9 (``r9.rst``) set all 19 pins inside on its extraction by
buffer flavours, but its ECO route did not converge, and that change is not
in this release.

Hand-off
--------

``make handoff`` wrote the ten views in 557 s, and ``make handoff-check``
passed in 488 s. Both mode SDCs, read with the hand-off netlist and SPEF one
corner at a time, gave worst slacks within 0.21 ps of sign-off's (setup
11.147 against 11.147 ps at SS, hold 3.918 against 3.906 ps at FF). The
timing models matched the routed block to 0.01 ps on the 1,626 timed inputs
and 931 timed outputs at every corner, and the 2,560 port-register arrivals
matched a fresh ``tests/physical`` run exactly. Each check failed on its
planted copy. ``doc/handoff-manifest.txt`` lists the views with their sizes
and checksums. It names the checkout as having uncommitted changes: the only
one was ``runs/signoff.csv``, which sign-off's ``--record`` had just written.
The integration notes' tables (``doc/pins.rst``, ``doc/windows.rst``,
``doc/scan-chains.rst``, ``doc/power.rst``) were generated from this run with
``make handoff-tables HANDOFF_RUN_NAME=release-1.1``, and the routed picture
of the README with ``make route-images`` on the preview's database, which is
bit-identical to the release build's ``6_final.odb``.

=============================  ===========  ================
View                                 Bytes  sha256 (first 16)
=============================  ===========  ================
duffel_mlag.gds                107,697,644  f94eaa34bb74de6f
duffel_mlag.lef                    406,867  711f669b046e929e
duffel_mlag_SS.lib               1,938,681  822d62a3ac1da494
duffel_mlag_SS_early.lib         1,938,692  4f4260d13834936b
duffel_mlag_TT.lib               1,937,212  70efa78174b4c495
duffel_mlag_TT_early.lib         1,937,223  7a5a3783115fd2da
duffel_mlag_FF.lib               1,936,962  77be4943de8727b4
duffel_mlag_FF_early.lib         1,936,973  c75b029efa0e6702
duffel_mlag.v                    7,491,104  5fe007fc54761b3e
duffel_mlag.spef               111,768,152  a08896ed97a6088e
duffel_mlag_func.sdc             1,145,701  8e783a6c0fcdc375
duffel_mlag_shift.sdc            1,148,258  65214a0c37cefdfd
duffel_mlag_port_arrivals.tsv      196,851  8b6ae398222851ca
=============================  ===========  ================

Not done
--------

* The SRAM clock lead, above.
* The east-edge placement region of ``r7.rst``, not run.
* The ECO's check reads only markers that name a routed net. A marker between
  two held nets that a new cell's placement caused would not be repaired
  there, and only sign-off's ``routing`` check would show it.
