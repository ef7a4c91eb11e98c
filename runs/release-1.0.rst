Release 1.0
===========

Release 1.0 is commit ed2dc54, tagged ``v1.0``. Its sign-off run ended in
SIGNOFF PASS: 28 checks passed, none failed, and six had nothing to judge
(frozen, antenna, rebuilt, levels, faults, record). The project's own checks
passed except the SRAM clock lead, which stays open in ``signoff/pending``.

How it was run
--------------

Two commits were built, each with ``NUM_CORES=8`` from the committed files.

#. Commit 1725cb3, in a clean checkout with an empty ``build/``:
   ``make signoff SIGNOFF_ARGS=--record`` built every stage from synthesis to
   the GDS and ran sign-off and the own checks. It took 10,737 s (2 h 59 min),
   of which detailed routing took 77 min at a peak of 31.5 GB. Sign-off failed
   ``slack`` only, at -2.3 ps on three ``pass_in`` paths at SS, so its
   hand-off was stopped.
#. Commit ed2dc54 changes only the ECO stage's two scripts (below). It was
   checked out in a second folder with a copy of that build. The content
   stamps left synthesis to detailed routing up to date, because their inputs
   are the same, and ``make signoff SIGNOFF_ARGS=--record`` rebuilt the ECO,
   finish and GDS stages and ran sign-off and the own checks once, in 3,442 s.
   ``make handoff`` then ran once, followed by ``make handoff-check`` and
   ``make handoff-list HANDOFF_RUN_NAME=release-1.0``.

The first build compared no lock, because its folder had no locked limits
beside it, and sign-off marked ``lock`` not applicable. The second compared
them and passed ``lock``.

Changes since run r8
--------------------

Clock tree (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``):

* The leaf buffers whose registers lie mostly in a strip join that strip's
  region group at the centre of those registers. The legalizer had kept them
  out of the strips, which hold only their registers' group, so in r8 some
  stood in the macro channels up to 38 um from their registers. On r8's
  placement the tree estimate at TT went from 63 ps to under 50 ps on the
  north strip's leaves. Sign-off's clock slew went from 80.0 ps (24 pins) to
  49.8 ps.
* The replay buffer's gate is an ICGx8DC in SLVT (32 ps into 30 fF at SS)
  in place of an ICGx4 in LVT (65 ps). Its pin went from a lead of 2.1 ps in
  r8 to 34.7 ps.
* The first buffer of each hung SRAM pin is a BUFx12f or a BUFx16f,
  whichever brings the pin nearer its target on the estimate.

ECO (``flow/eco.tcl``, ``flow/eco_route.tcl``): setup is repaired to 10 ps on
the stage's own extraction, and the hold repair keeps 10 ps of setup. On 1725cb3
the stage's extraction read +1.9 ps where sign-off read -2.3 ps at
``pass_in[526]``. The sizing step for slew of ``runs/eco2.rst`` ran in both
builds and took one BUFx3 to BUFx5 on a pass-through wire.

=========================  ===============================  ===============================
ECO stage                  1725cb3                          ed2dc54
=========================  ===============================  ===============================
swaps of one footprint     17                               29
setup, stage's own         +1.9 ps before hold repair,      +10.3 ps before hold repair,
extraction, SS             +1.8 ps after                    +10.2 ps after
hold, FF                   -28.6 ps before, +5.2 ps after   -28.6 ps before, +5.2 ps after
cells added or changed,    28 cells, 56 nets, 0 violations  28 cells, 56 nets, 0 violations
nets routed again
sign-off setup, SS         -2.3 ps (3 endpoints)            +6.2 ps
=========================  ===============================  ===============================

Results
-------

Global routing ended with no overflow (20.65% of resources) and a setup
estimate of -25.9 ps (TNS -32.4 ps, r8 -13.5 ps). Detailed routing ended with
no violation.

========  ==========  ==========  ==========  ==========  ==========  ==========
Mode      setup SS    setup TT    setup FF    hold SS     hold TT     hold FF
========  ==========  ==========  ==========  ==========  ==========  ==========
func      +6.2 ps     +139.1 ps   +212.3 ps   +25.6 ps    +13.7 ps    +5.3 ps
shift     +4,705 ps   +5,012 ps   +5,175 ps   +25.6 ps    +13.7 ps    +5.3 ps
========  ==========  ==========  ==========  ==========  ==========  ==========

=============================  =======================  =======================  ===========
Figure                         r8                       release 1.0              Limit
=============================  =======================  =======================  ===========
clock-pin slew, TT (sign-off)  80.0 ps, 24 pins over    49.8 ps                  60 ps
data slew, SS (sign-off)       331.6 ps, 2 pins over    316.6 ps                 320 ps
port skew (sign-off)           28.7 ps                  21.4 ps (FF)             47.15 ps
static IR drop                 VDD 2.07%, VSS 2.63%     VDD 2.07%, VSS 1.67%     3%
power (TT, workload)           186.5 mW                 186.5 mW                 reported
insertion delay, SS            287.7 ps                 284.2 ps                 350 ps
flop skew, SS                  45.0 ps                  34.7 ps                  80 ps
port registers, SS             -21.6 to +23.4 ps        -12.3 to +18.4 ps        within 30 ps
port registers, FF             -12.7 to +28.7 ps        -10.4 to +21.4 ps        within 30 ps
SRAM clock lead                13 of 19                 15 of 19, 14.1 to        20 to 40 ps
                                                        41.7 ps
hold buffers                   6.46%                    6.47% (5,697)            under 10%
SLVT share                     5.44%                    5.41%                    at most 32%
utilization, routed            54.04%                   54.06%                   reported
=============================  =======================  =======================  ===========

The tree stage's placement estimate against the routed, extracted design
(``tests/physical`` on ``4_cts.odb`` and on ``6_final.odb`` with its SPEF):

====================  ===============================  ===============================  ============
Figure                tree, placement estimate         routed and extracted             Limit (aim)
====================  ===============================  ===============================  ============
insertion delay       302.9 ps slow, 216.1 ps fast     284.2 ps slow, 207.2 ps fast     350 (320) ps
flop skew             43.1 ps slow, 41.1 ps fast       34.7 ps slow, 38.1 ps fast       80 (60) ps
port registers        -10.9 to +23.3 ps slow,          -12.3 to +18.4 ps slow,          30 (25) ps
                      -8.1 to +23.5 ps fast            -10.4 to +21.4 ps fast
SRAM clock lead       16 of 19, 18.0 to 35.1 ps        15 of 19, 14.1 to 41.7 ps        20 to 40 ps
hold buffers          6.28% (5,381)                    6.47% (5,697)                    under 10%
====================  ===============================  ===============================  ============

Hold buffers by class: 2,315 on SRAM inputs (2.62% of cell area), 1,280 on
scan inputs (1.44%), 2,060 on port paths (2.37%) and 42 flop to flop (0.05%).
The four-state reset check and the scan shift through all eight chains
passed, and each failed on its bad input, as did ``tests/physical``. The
excerpt of sign-off and the own checks is ``release-1.0-signoff.txt``.

The SRAM lead is the one own aim missed. The tree stage's estimate put 16 of
19 pins inside it. Extraction then moved lane 0's orphan banks 0 and 1
about 10 ps earlier (to 41.7 and 40.2 ps) and lane 1's banks 0 and 1 about
4.5 ps later (to 14.1 and 16.6 ps), by the same amount as in r8. That
repeatable error per pin is the next thing to correct in the hang step.

Hand-off
--------

``make handoff`` wrote the ten views in 613 s, and ``make handoff-check``
(four sessions at a time) passed in 227 s. Both mode SDCs, read with the
hand-off netlist and SPEF one corner at a time, gave worst slacks within
0.24 ps of sign-off's (setup 6.37 against 6.16 ps at SS, hold 5.30 against
5.30 ps at FF). The timing models matched the routed block to 0.01 ps on the
1,626 timed inputs and 931 timed outputs at every corner, and the 2,560
port-register arrivals matched a fresh ``tests/physical`` run exactly. Each
check failed on its planted copy. ``doc/handoff-manifest.txt`` lists the
views with their sizes and checksums. The views' own README names the
checkout as having uncommitted changes: the only one was ``runs/signoff.csv``,
which sign-off's ``--record`` had just written. The integration notes' tables
(``doc/pins.rst``, ``doc/windows.rst``, ``doc/scan-chains.rst``,
``doc/power.rst``) were generated from this run with ``make handoff-tables``.

Clean build of ed2dc54
----------------------

A clean checkout of ``v1.0`` with an empty ``build/`` and the locked limits
beside it ran ``make signoff SIGNOFF_ARGS=--record`` once, with
``NUM_CORES=8``, in 12,008 s (3 h 20 min). Detailed routing took 86 min at a
peak of 32.4 GB, with a clock tree trial sharing the machine. Sign-off ended
in **SIGNOFF FAIL** on ``routing`` alone: 27 checks passed, ``lock``
included.

::

    FAIL  routing      5 of 8 items passed, 1559 s
        fail rules/Lef58EolKeepOut/M3: 3 ... _00696_ and u_pass_through.north_stage[114] at 109.008 144.107 um, ...
        fail rules/Lef58EolKeepOut/M5: 3 ... net12657 and net12674 at 95.136 140.385 um, ...
        fail rules/Lef58SpacingEndOfLine/M3: 1 ... _00696_ and u_pass_through.north_stage[114] at 109.017 144.107 um
    SIGNOFF FAIL duffel_mlag (not signed off): 27 passed; failed: routing

Every other figure stayed within a few ps of the release build, and the own
checks passed except the SRAM clock lead:

=============================  =======================  =======================
Figure                         release 1.0 build        clean build of ed2dc54
=============================  =======================  =======================
setup, func, SS / TT / FF      +6.2 / +139.1 / +212.3   +11.6 / +142.5 / +213.0
hold, SS / TT / FF             +25.6 / +13.7 / +5.3     +22.7 / +12.0 / +1.3
clock-pin slew, TT             49.8 ps                  39.1 ps
data slew, SS                  316.6 ps                 302.5 ps
port skew (sign-off)           21.4 ps                  21.8 ps
static IR drop                 VDD 2.07%, VSS 1.67%     VDD 2.07%, VSS 1.65%
power (TT, workload)           186.5 mW                 186.5 mW
routing markers                0                        7
insertion delay, SS            284.2 ps                 289.6 ps
flop skew, SS                  34.7 ps                  43.7 ps
port registers, SS / FF        -12.3..+18.4 /           -12.9..+20.8 /
                               -10.4..+21.4 ps          -12.4..+21.8 ps
SRAM clock lead                15 of 19                 16 of 19, 11.8 to 39.6 ps
hold buffers                   6.47%                    6.60%
utilization, routed            54.06%                   54.06%
=============================  =======================  =======================

Two causes were found.

* **The placement is not repeatable.** The two builds agree in every
  instance's location, master and connections up to ``3_4_place_resized``.
  Detailed placement then gave a legalized HPWL of 800,081.3 um against
  800,086.5 um, and 29,768 cells stood elsewhere. Detailed placement on one
  database repeats exactly, and the two databases differ only in the order of
  the north and south strip groups: ``flow/macro_place.tcl`` added the
  registers sorted by their instance handles, whose order follows memory
  addresses. Commit ea63e4d adds them in name order. Two floorplans of that
  commit, built in two folders, wrote identical DEF.
* **The ECO route leaves end-of-line markers.** ``flow/eco_route.tcl`` holds
  every other net's wires as routing obstructions while it routes the nets of
  new and resized cells (16 nets here), and the router reported no violation.
  ``drt::check_drc`` on 6 um boxes at the two places found no marker on
  ``5_3_route_noeco.odb`` or ``5_5_eco_apply.odb`` and 3 and 4 markers on
  ``5_route.odb``. The end-of-line keep-out rules of M3 and M5 are not held
  against obstructions, so a new wire end may stop too near a held wire or
  pin. The release build routed 56 nets this way without a marker. This is
  not yet fixed.

The hand-off of this build is not a release, because its sign-off failed.

Not done
--------

* A clean build that passes sign-off. Release 1.0 passed in the build that
  reused 1725cb3's stages up to detailed routing. Its clean rebuild placed
  differently and failed ``routing`` as above. Release 1.1
  (``release-1.1.rst``) fixes both causes, and its clean build signs off.
* The east-edge placement region of ``runs/r7.rst``, not run.
