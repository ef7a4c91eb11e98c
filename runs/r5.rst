r5: clock tree rebuilt, routing, GDS and the first full sign-off
================================================================

Run r5 rebuilds every stage from the committed files on a new machine (r4's build was lost with
the old one), with ``NUM_CORES = 8``. Synthesis, floorplan and placement gave the same outline
as r2 to r4 and a placed setup WNS of +30.3 ps (slow corner, ideal clocks). Figures are from the
run's own reports, at the slow corner unless marked.

Clock tree
----------

The tree builder's result was reshaped after it in ``flow/cts_post.tcl``, each step judged on
the saved tree (``4_0_tree.odb``) with ``flow/cts_post_only.tcl`` and the clock report of
``tests/physical`` before the stage was run:

* The builder's root buffers (``clkbuf_regs_*``, ``delaybuf_*``; 5 in r5) are taken out.
* 18 of the 24 clock gates move onto a register-tree node near them; 6 go back.
* A leaf whose registers are more than 15 ps off the mean moves to a trunk node within 80 um;
  1 of 226 did.
* Each SRAM clock pin gets a BUFx12f beside the tree node it hangs on, not beside the macro.
  Hung beside the macros, the 19 long wires loaded the trunk: the registers' mean rose from
  319.9 to 332.7 ps, and the north strip's port registers came up to 43 ps late, with the
  south strip's 27 ps early. Three correction passes follow.
* The input ports' nets to their input buffers are kept from repair (``setDoNotTouch``): in
  r4, hold repair put buffers on them at the die edge, which the legalizer moved away.

.. list-table::
   :header-rows: 1

   * - Figure (``tests/physical`` on ``4_cts.odb``, placement parasitics, clock wires on M5)
     - first r5 tree (SRAM buffers beside the macros, one correction pass)
     - r5
     - Limit
   * - insertion delay, slow / fast
     - 386.6 / 257.8 ps
     - 343.7 / 244.5 ps
     - 350 ps
   * - flop skew, slow / fast
     - 81.3 / 65.7 ps
     - 37.5 / 31.8 ps
     - 80 ps
   * - port registers from the mean, slow
     - -27.2 to +43.4 ps
     - -17.3 to +18.1 ps
     - within 30 ps
   * - SRAM clock pins in the 20 to 40 ps lead
     - 6 of 19
     - 11 of 19
     - 19 of 19
   * - hold buffers, share of standard-cell area
     - 6.50% (after hold repair)
     - 6.98% (5,994)
     - under 10%
   * - setup / hold WNS after repair (flow)
     - -58.8 / +9.6 ps
     - -2.1 / +8.2 ps
     -

Hold repair met 5,094 endpoints, the worst at SRAM write data (-68.0 ps at
``u_lane1.g_orphan[2]`` ``wd_in[72]``), and ended at +10.0 ps with 5,994 buffers.

Global and detailed routing
---------------------------

With the platform's 25% adjustment on every layer, global routing ended with 70 overflows (15 on
M4, 51 on M6, 4 elsewhere) after its 30 extra passes (21 minutes), all in the channels between
the north macro columns, where the 576 ``pass_in`` nets, their input buffers and their hold
buffers meet. M4 and M6 carried 21% and 11% of their resources over the die. With 15% on M4 to
M7 (``flow/grt_pre.tcl``) it ended with no overflow, 21.0% of the resources used, in 16 minutes
with repair. Repair on the global-route parasitics met 65 setup misses (worst -101.1 ps, all at
``u_pass_through.north_stage``), which it cleared by taking out 65 buffers, and then 387 hold
misses, for which it added 275 hold buffers: setup +0.3 ps and hold +10.0 ps on its estimate.

Detailed routing took 71 minutes on 8 threads (peak 32 GB). It left 1 violation: M4 spacing
between the edge of ``u_lane1.u_port_table.u_macro`` and ``u_lane0.table_read_data[0]``. No
antenna violation was found. The flow's final report (its own SPEF, both corners in one
session) gives setup WNS -7.5 ps and TNS -27.3 ps, the worst from ``pass_in[180]`` through two
HB4xp67 hold buffers to ``u_pass_through.north_stage[180]``, and a static drop of 3.16% on VDD
and 2.99% on VSS with the flow's own feed.

The routed and congestion pictures of r5 (``make route-images``) were later replaced in
``doc/images`` by those of run r6.

Routed clock tree and cells
---------------------------

``tests/physical`` on ``6_final.odb`` with ``6_final.spef`` (``make physical``):

====================  =========================================  ==============
Figure                r5, routed and extracted                   Limit
====================  =========================================  ==============
insertion delay       328.5 ps slow, 233.7 ps fast               350 ps
flop skew             38.4 ps slow, 40.4 ps fast                 80 ps
port registers        -13.3 to +20.9 ps slow, -11.8 to +23.8     within 30 ps
                      ps fast, from the mean (2,518 registers)
SRAM clock lead       5 of 19 inside, -9.9 to +75.4 ps ahead     20 to 40 ps
hold buffers          6,694, 7.50% of standard-cell area         under 10%
SLVT share            4.95% of cells (3,014 of 60,907)           at most 32%
utilization           54.05%                                     reported
====================  =========================================  ==============

Its planted-fault run failed all six figures with a target, as it must.

Sign-off before the ECO
-----------------------

``make signoff SIGNOFF_ARGS=--record`` ran the whole command in ``func`` and ``shift`` at the
slow (SS), typical and fast corners in about 24 minutes, recorded ``runs/signoff.csv`` and ended in
SIGNOFF FAIL: 22 checks passed, 6 failed (``rtl``, ``structure``, ``routing``, ``ir``,
``slack``, ``electrical``), 6 had nothing to judge.

========  ==========  ==========  ==========  ==========  ==========  ==========
Mode      setup SS    setup TT    setup FF    hold SS     hold TT     hold FF
========  ==========  ==========  ==========  ==========  ==========  ==========
func      -16.5 ps    +124.9 ps   +202.5 ps   -20.5 ps    -17.6 ps    -18.2 ps
shift     +4,816 ps   +5,103 ps   +5,238 ps   -20.5 ps    -17.6 ps    -18.2 ps
========  ==========  ==========  ==========  ==========  ==========  ==========

* ``slack``: 13 ``pass_in`` endpoints miss setup at SS (100.9 ps in all), each through its
  input buffer and two HB4xp67 hold buffers (about 280 ps at SS). One ``scan_in[0]`` path to
  ``u_lane1.stage1_key[114]/SI`` misses hold at every corner; sign-off times it against a
  reference register behind a clock gate, and the flow's repair did not see it.
* ``electrical``: 59 pins over the 320 ps slew limit at SS, almost all ``pass_out`` data pins
  at the end of the pass-through's north-to-south run (worst 431 ps).
* ``ir``: VDD 1.53%, VSS 3.16% (limit 3%) at ``u_lane1.u_port_table.u_macro``.
* ``routing``: the one M4 spacing violation that detailed routing left.
* ``rtl``: ``tx_data[127]`` is tied high in the netlist while the RTL's unreset
  ``port_data`` starts unknown, and 797 registers' next states differ (625 of them without a
  partner: synthesis merged or re-encoded registers such as ``u_sequencer.kind``).
* ``structure``: 12 constant outputs and 25 unread inputs, all port bits that the interface
  leaves fixed or unread. They are now listed under ``[[allow]]`` with their reasons, and
  ``signoff run --only structure`` then passed (7 of 7).

Passed: ``lock``, ``design``, ``bench``, ``coverage``, ``mutants`` (two control survivors,
listed in the report), ``gatesim``, ``size``, ``equiv``, ``crossings``, ``placement``, ``macros``, ``grid``,
``parasitics``, ``power`` (185 mW), ``drc`` (134 of 667 windows, as the command draws them),
``lvs``, ``corners``, ``clocks`` (port skew 20.9 ps against 47.2), ``sdc``, ``constrained``,
``exceptions`` and ``goals``. Each miss stands in ``signoff/pending``.

The project's own checks on the routed design: the four-state reset check and the scan shift
through all eight chains of the routed netlist passed, and each failed on its bad input.

ECO on the routed database
--------------------------

``make eco`` (``flow/eco.tcl``, ``flow/eco_apply.tcl``) times the routed database on its own
extraction with the SDC sourced against the built tree. There the flow saw setup WNS -35.6 ps and
hold WNS -3.6 ps. Three versions were tried:

* Repair of slew, setup and hold with new cells (45 slew buffers, 67 swaps, 129 hold buffers),
  detailed placement, and the 663 nets on changed or moved cells stripped of their wires and
  routed again: detailed routing reached 1.75 million violations halfway through its first
  pass and was stopped.
* Setup repair by swaps of the same footprint alone, in the resizer's session: the swaps went
  through the global router's callbacks, which took the wires of the 134 nets on the swapped
  cells. Sign-off found them open (``lvs`` and ``parasitics`` failed), and a check that every
  routed net keeps its wire, added then, stopped the next trial.
* The version kept: the resizer decides the swaps and writes ``5_4_eco_swaps.tsv``; a session
  that only reads the database makes them, and checks that all 64,434 routed nets keep their
  wires. 67 HB4xp67 hold buffers on ``pass_in`` paths became BUFx4 (SLVT) of the same
  footprint, and the flow's setup WNS went from -35.6 to +0.04 ps. ``tests/physical`` after
it: the same clock figures, hold buffers still 7.50% (the swapped cells keep their names and
area), SLVT 5.06% (3,081 of 60,907 cells).

Sign-off after the ECO
----------------------

``make signoff SIGNOFF_ARGS=--record`` on the database after the ECO, recorded in
``runs/signoff.csv``: 23 checks passed; ``rtl``, ``routing``, ``ir`` and ``electrical`` failed
with every item on the pending list (open), and ``slack`` failed only on the pending row for
setup, which the ECO had cleared and which was then removed; ``signoff run --only slack`` with
the list as it now stands read SIGNOFF PARTIAL with ``slack`` open. LVS, DRC (134 windows),
parasitics and the bench on the final netlist passed.

========  ==========  ==========  ==========  ==========  ==========  ==========
Mode      setup SS    setup TT    setup FF    hold SS     hold TT     hold FF
========  ==========  ==========  ==========  ==========  ==========  ==========
func      +19.2 ps    +145.8 ps   +202.5 ps   -20.5 ps    -17.6 ps    -18.2 ps
shift     +4,816 ps   +5,103 ps   +5,238 ps   -20.5 ps    -17.6 ps    -18.2 ps
========  ==========  ==========  ==========  ==========  ==========  ==========

Slew (59 pins), the VSS drop (3.16%), the one M4 spacing violation and the ``rtl`` findings are
as before the ECO.

``r5-signoff.txt`` beside this file holds an excerpt of that run's output.
