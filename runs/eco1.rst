eco1: hold buffers on the routed database of run r6
====================================================

The ECO stage (``make eco``) now runs three sessions on the routed database. ``flow/eco.tcl``
decides the swaps of the same footprint and ``flow/eco_apply.tcl`` makes them, as before, and
writes ``5_5_eco_apply.odb``. ``flow/eco_route.tcl`` then times that database at the slow and fast
corners on ``flow/eco.tcl``'s extraction, repairs hold with HB delay cells at a 5 ps margin,
places the new cells with every other cell locked, strips the nets on new cells of their wires,
global-routes those nets in incremental mode and routes them in detail while every other wire
is kept. It fills the rows again, writes ``5_route.odb`` for the finish stage and then
extracts it (``5_6_eco.spef``) for the timing after the repair. This run is that stage on r6's routed database, with ``NUM_CORES=4``.

Why the earlier trials routed the whole design
----------------------------------------------

Two things made detailed routing route every net again.

* Every routed net keeps its guides from global routing in the database. r6's routed database
  holds 642,115 guides on 64,217 of its 64,298 nets, the figure that r6's own routing read
  (``Number of guides: 642115``). ``global_route -end_incremental`` adds guides for the changed
  nets and leaves the rest, and the router takes every guided net as one to route. The r5
  trial read ``Number of guides: 647401`` and its track assignment placed 286,202 vertical and
  213,535 horizontal wires, as many as r6's routing from scratch (284,793 and 212,482). The
  router had also read the existing wires as the nets' routing, so its new routes lay over them:
  ``Completing 30% with 1113903 violations`` at 35 GB, against 4,297 at that point in r6's
  routing from scratch.
* With the guides removed from every net but the 31 changed ones (174 guides, track assignment
  ``Done with 77 vertical wires ... and 53 horizontal wires``), the first pass still grew from
  4.1 to 13.8 GB in 90 seconds and was stopped. That pass rips up and routes again every net in
  each window, whether it has guides or not. Its incremental rip-up mode, tried by
  ``detailed_route -single_step_dr`` and ``drt::step_dr 7 0 3 8 0 8 0.95 3 1``, did the same
  (12.2 GB, stopped).

The installed OpenROAD has no manual pages (``UTL-0100``), and its Tcl help lists no option that
limits detailed routing to some nets. ORFS repairs timing for the last time at global routing
(``global_route.tcl``, between ``-start_incremental`` and ``-end_incremental``), and after
detailed routing it only repeats ``detailed_route`` in the same session after antenna repair.
It has no repair after detailed routing.

The stage therefore hands the router only the nets that need it. Each other net has its guides
cleared and its wire detached for the time of the routing, with the wire's segments and vias
copied as routing obstructions (2,611,140 of them). The router sees those nets as unrouted and
unguided, leaves them alone and keeps clear of their wires. Afterwards the obstructions are
deleted and each net gets its own wire object back, so its routing is unchanged bit for bit.
Held as special nets instead, the wires were kept as well and the 31 nets routed in 36 seconds
without a violation, but the router crashed as it wrote its access points (signal 11 in
``dbITerm::setAccessPoint``).

Result
------

The hold repair found 16 endpoints under its 5 ps margin at the fast corner, the 8 SRAM
address pins of ``u_lane0.g_orphan[1]`` among them, and added 15 ``HB4xp67_ASAP7_75t_R``
cells, most of them on the inputs of the inverters that drive the address and write-data nets
of ``u_lane0.g_orphan[0..1]`` and the replay buffer. The resizer's own count reads ``Inserted 10
hold buffers``. It also added a buffer on ``_02080_`` and took it out again, which left that net
without its wire, so 31 nets were routed: the 30 on the new cells and ``_02080_``. Every other
cell kept its place and master, and every other net its wire. The one endpoint left under the
margin, ``u_pass_through.pass_out[545]/SI`` at -3.9 ps, is fed by a scan input, which the flow's
SDC times 50 ps early, and sign-off finds no hold miss.

::

    eco_route: 15 new or changed cells, 30 nets to route again
    eco_route: 64201 nets held as 2611140 obstructions, 31 to route, 120 s
    [INFO DRT-0157] Number of guides:     274
    [INFO DRT-0184] Done with 81 vertical wires in 9 frboxes and 56 horizontal wires in 10 frboxes.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:02:09, elapsed time = 00:00:38, memory = 8478.38 (MB), peak = 9109.79 (MB)
    Total wire length = 103 um.
    eco_route: fast  setup   208.8 ps, hold    -3.9 ps

The stage ran twice, each time followed by ``make finish`` and a sign-off run limited to
four cores (``taskset -c 0-3``). After the first run, ``signoff run --only slack,routing``
passed every slack item and failed only on the two pending rows for hold, under which nothing
fails any more. The worst hold path at FF is now ``u_learn_mirror.ram_write_event[75]`` to
``u_tx_arbiter.port_data[78]/SI`` at +4.9 ps. Its routing check found no open and no short in 64,311
nets, but 26,385 minimum-area and 6,045 corner-spacing misses on M2 to M7, with the note ``no wire has
a patch: extract_parasitics drops them``. That first version extracted in its session before
it wrote the database, which stripped every wire of its patches. The stage now reads
``flow/eco.tcl``'s extraction of the same wires for the timing before the repair, and extracts
only after ``5_route.odb`` is written. The second run added the same 15 cells, routed the same
31 nets and gave the same flow figures. ``signoff run --only routing`` on it then read OPEN,
with no open, no short and one rule miss in 64,311 nets, the pending M4 marker of r5 and r6 at
the corner of ``u_lane1.u_port_table.u_macro``::

    OPEN  routing      5 of 6 items passed, 690 s
            fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: inst:u_lane1.u_port_table.u_macro and u_lane0.table_read_data[0] at 24.916 54.984 um

The first two columns are the flow's own extraction in ``flow/eco_route.tcl``, which loads both
corners in one session. Sign-off's columns are from its own extraction, a session for each
corner, in function mode (shift mode reads the same hold). Its eco1 column is from the first
run, whose wires had lost their patches.

.. list-table::
   :header-rows: 1

   * - Figure
     - r6, flow
     - eco1, flow
     - r6, sign-off
     - eco1, sign-off
   * - setup, slow (SS)
     - +1.2 ps
     - +1.2 ps
     - +4.4 ps
     - +4.4 ps
   * - setup, typical (TT)
     - not timed
     - not timed
     - +137.3 ps
     - +138.1 ps
   * - setup, fast (FF)
     - +208.8 ps
     - +208.8 ps
     - +207.8 ps
     - +207.8 ps
   * - hold, slow (SS)
     - +14.3 ps
     - +18.2 ps
     - +12.2 ps
     - +16.1 ps
   * - hold, typical (TT)
     - not timed
     - not timed
     - +6.8 ps
     - +11.6 ps
   * - hold, fast (FF)
     - -12.5 ps
     - -3.9 ps
     - -12.5 ps
     - +4.9 ps

=============================  ===============================================================
Figure                         eco1
=============================  ===============================================================
new cells                      15 HB4xp67_ASAP7_75t_R
nets routed again              31 (103 um of wire, 164 vias); 64,201 nets kept their wires
detailed-route violations      0 on the 31 nets (r6's routing ended with 1)
sign-off routing               1 marker, the pending M4 one of r6; no open, no short
stage run time                 13 min on 4 threads; flow/eco_route.tcl 10.5 min, of which the
                               router's pin access took 6 min and its routing 38 s
peak memory                    9.3 GB (flow/eco_route.tcl, in detailed routing)
=============================  ===============================================================

Not done or open
----------------

* The routing database grows from 147 to 239 MB. The 2.6 million obstructions are deleted
  after routing, but their table space stays in the file (162,000 of them, made and deleted in
  a trial, added 5.7 MB).
* The router's pin access over all 69,532 instances takes 6 of the 10.5 minutes, however
  few the changed nets.
* The path for a database with nothing to repair (no net to route, so no detailed routing)
  was not run.
* Only hold was repaired with new cells. Slew and setup repair with buffers
  (``repair_design``, ``repair_timing -setup``) can run at the same point in the script, but
  were not tried.
* ``tests/physical`` (hold-buffer share, clock figures), the GDS and the ``drc`` and ``lvs``
  decks were not run on this result, nor sign-off in full. Slack was not run again after the
  patch fix.
* The two pending rows for hold (``duffel_mlag:slack:hold/func/*`` and ``hold/shift/*``) stand
  in ``signoff/pending`` and must go once this stage is merged.
