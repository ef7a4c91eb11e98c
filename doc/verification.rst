Verification
============

The block is verified by a self-checking testbench, written from
:doc:`interface` apart from the RTL, by two Murphi models of its protocols
(:doc:`models`), and by the checks of the sign-off command. The project's own
scripts cover what the sign-off command does not: a four-state reset
simulation and a scan shift simulation.

Testbench
---------

``tb/duffel_mlag_tb.sv`` drives the block as its neighbours do. It plays the
ingress pipeline (both lanes every cycle, honouring each slot request), the
L2 engine, the peer chassis (a full sync-session partner that can drop,
duplicate and delay beats), the CPU (configuration messages on the south
stream, merged with the peer's at message boundaries) and the traffic
manager. ``tb/mlag_reference_model.sv`` computes both CRCs bit by bit, the
resolution and the filter, and the field-by-field merges of every update.

The bench cannot see the cycle in which each queue source offers its entry,
so in general it does not predict how the entries of the two sources
interleave. The scoreboard therefore checks each decision against a table
state allowed at its epoch:
for each row it keeps the updates in each source's order, the state a
decision sees must be a prefix consistent with every epoch seen so far, and
all decisions of one epoch, in both lanes, must see one state. Every
decision is also checked for a latency of exactly 6 cycles.

The SRAM models in ``tb/models/`` are corrected: a write stores its data, a
read returns the old word, and read data is random after a cycle without an
enable, so a design that uses stale read data fails.

Runs
~~~~

Each run is one ``+test=`` plusarg of the bench. The sign-off command takes
twelve runs at most, so the framing checks run inside ``config``.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - What it checks
     - What it measures
   * - workload
     - both lanes every cycle with table updates, learn, link and peer
       traffic, then a window of 2,000 cycles in which the block walks every
       row (the peer restarted its session) with learn, link and peer events
       and register reads; every cycle of the window is either busy on both
       lanes or an empty slot that the block asked for; power workload
     - ``FIGURE decisions_per_cycle``, decisions over the window's cycles
       outside the empty slots (2.000, with 125 empty slots in 2,000 cycles,
       1.875 over all cycles), ``FIGURE latency_cycles`` (6), and the
       longest wait for ``link_ready`` in the window (bound 1,000 cycles)
   * - tables
     - orphan VLAN update amid lookups of its neighbours (R1), every port of
       all 16 VLANs of one word set and cleared, link event against a member
       write and a stale link event (R3, S3), reads behind queued updates,
       every row and orphan word
     -
   * - slots
     - descriptors in granted slots on either lane or both, retry, request
       spacing, read data timing and the epoch step of the sequencer model;
       a walk of rows 0 to 7 with half its slots conflicted on both lanes,
       so cancelled mirror reads must repeat; no slot request once the walk
       is over; a session that ends on the peer-loss timeout between a
       mirror read's request and its slot, with a lane 0 descriptor in that
       slot, which must be decided with ``slot_error`` and set error bit 0
       while the withdrawn read counts no mirror beat
     - cycles from the last slot request to the restart that ends the
       session, for eight replay timeouts 2 cycles apart (3 to 17 at seed 1)
   * - sync
     - handshake, delivery in order both ways, ``tx_ready`` at 50% (R2), a
       peer that sends every cycle once the first walk is over (R8)
     - other beats between two sync beats under the busy peer (at most 2)
   * - loss
     - 5% drop, duplicate and delay each way once the first walk is over,
       acknowledgements outside the window, stale answers; with the north
       stream held, a beat ahead of ``rx_next`` and then the beat missing,
       then after the negative acknowledge another beat ahead, which must
       leave exactly one negative acknowledge for each value of ``rx_next``
     -
   * - restart
     - peer restarts, a block reset mid-session, both at once (R5)
     -
   * - peer_loss
     - window full, the session ending on the peer-loss timeout, link events
       while it is down, recovery (R6) with every row mirrored again (S2)
     - cycles from the peer falling silent to the session end
   * - config
     - beats before the first start bit, stray and cut messages, unknown
       types and event kinds, a link event on the learn input (error bit 4),
       then every operation and its response and a reset between the two
       beats of a configuration message (R7)
     -
   * - reset
     - resets of 1 to 9 cycles in mid-traffic, outputs low while registers
       hold reset values (``link_ready`` included, R16), an access on every
       port in the first cycle after each reset; resets of 1 to 3 cycles
       that begin 1 to 4 cycles after a slot request, with a link event from
       the first cycle in which ``link_ready`` may rise; slot requests at
       least 16 cycles apart across every reset
     - the cycles in which ``learn_ready``, ``rx_ready`` and ``link_ready``
       rise after each reset, and the shortest spacing of slot requests
       across a reset (19 cycles at seed 1)
   * - backpressure
     - full queue, conflicted slots, full response slots, full replay
       window, ``tx_ready`` at 30%; one link event for each of rows 8 to 15
       against configuration messages at a full queue, every one read back
       (R16); link events and row reads of one row back to back at a full
       queue, and link events and peer link beats on rows of their own,
       whose sources must take turns from the entry after the fill
     - updates taken while no slot is honoured (7 at queue depth 4), the
       commit orders of both cases (``LLRLRLRLRLRLRLRR`` and
       ``LLLLRLRLLLLL`` at depth 4)
   * - hash
     - seed write at a slot (R4) and the joint distribution of member picks
       under two seeds (S1)
     - chi-square of the joint picks (below)
   * - mirror
     - every row written first, then with the window held full a mirror
       read between the two slots of a link update of the same row (L9) and
       a link write between the pick of its row and the mirror read (L7),
       then the peer's copy of the local link state: after a peer restart while the block stays up (R15), after a
       block reset with peer-live updates queued (R15, S2), after a session
       lost in mid-walk with link, member and row writes while it is down
       (S2), after a member-list write that clears the last up bit (R18); no
       mirror beat after link events (one of them stale) or a member-list
       write that leave the up mask as it is, or after a peer-live write, and
       one after a whole-row write; link updates while the window is full,
       with rows 0 and 1 marked while row 0 was the last pick, then one
       freed entry at a time against learn traffic (R17); six link events on
       one row with the north stream held; a link-down event behind a dead
       peer's full window (S4)
     - walk order and length (256 rows in order, 4,080 cycles from the first
       mirror beat to the last), the longest wait for ``link_ready`` with the
       window full, cycles from the S4 event to both lanes' decisions (32,
       bound 1,100), mirror and learn beats that took freed entries, mirror
       beats of the burst row that were older than its last write

Every finding of the protocol models has a check. The quiet time after
reset, with a stale answer and acknowledgement delivered in it, is in
``restart``, as are the order of control beats and one answer owed at a
time. The answer's base as sent, no acknowledgement while waiting and
restarts only while waiting are in ``peer_loss``. A full queue that stalls
the receive side without dropping a beat is in ``backpressure``, and the
decoder's drop up to the first start beat is in ``config``.
Each of these checks failed on a copy of the RTL with its rule broken.

Link-state mirroring
~~~~~~~~~~~~~~~~~~~~

The bench's peer keeps the block's link state as it takes mirror beats in
sequence order, and loses it when it restarts. Every drain of a run waits
until, for each of the 256 rows, a mirror beat has left since the block last
had to mark every row, and the peer's copy of the up mask equals the model's
on every known bit. The version is not compared, because a member-list write
that changes no up bit marks no row. Each mirror beat must carry a mask and
version that its row held in some order of the two queue sources, after
every update that the decisions showed committed 2,000 cycles before the
beat left, and must leave every other event bit 0. Beats that skip an
unfilled entry fail the sequence check, and beats sent from one fail the
content check. The mirror run counts the learn beats that waited behind a
mirror entry (79 at seed 1), and fails if none did.

With the peer set to mirror its own rows, it sends every row again after each
handshake and each restart it receives, as the block does, so the block's
peer-live bits can be checked after a reset of the block.

Mirror reads take slots that updates had before, and a link event now costs
three slots (its read-modify-write and the mirror read of its row). While a
walk runs, the queue gets every second slot. The random link and peer link
traffic of the runs is set so that the receive side backs up only rarely at
that rate, and ``sync`` lets its peer wait 200 cycles before it replays, so
that a replay in its lossless session still shows a lost or misordered beat.
A full queue during a walk holds the south stream for about 256 cycles at a
time, at any queue depth, when link events wait for the queue as well, so
``loss`` and the busy phases of ``sync`` start once the first walk is over. The bench takes
the queue depth of the build from ``+queue_depth=`` (4 by default), because
it cannot read the parameter.
The ``peer_loss`` steps that need a replay timeout of 16 cycles and a loss
count of 1 put the timers back as soon as the session is up, because a
reserved mirror entry runs the replay timer while it waits for its read slot,
and at that setting every session that starts a walk ends.

Mirror reads around an update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Early in ``mirror`` the bench drives the two orders in which :doc:`interface`
lets a mirror read meet a link update of the same row. The peer holds its
acknowledgements until the replay window is full, so the block picks no row.
The bench then marks rows with link events, sends one more link event, and
in the cycle after the block requests that event's read slot it acknowledges
one beat for each marked row. Because the slot requester that did not have
the last granted slot goes first, the order of the slots is fixed.

* Only row 42 is marked. The walk picks it while the event's read slot
  passes, and its mirror read goes ahead of the write slot. The beat must
  carry the mask from before the write, and a row read afterwards must return
  the update's merge (L9).
* Rows 40 and 41 are marked, and row 41 was the last pick. Row 40 is read in
  the slot after the event's read slot and row 41 is picked at once, so the
  write of row 41 lands between its pick and its mirror read. The beat of row
  41 must carry the written mask, and row 41 must leave exactly once from the
  event until the streams have drained and 300 cycles more (L7). A row read
  of row 41 must return the update's merge, because the read of row 40 fell
  between its two slots (L9 with another row).

The bench reports a directed case as not reached when the beats, or the write
as the decisions show it, come in another order. At seed 1 row 42 left in
cycle 16,886 with its old mask and its write was seen in cycle 16,899. Row 40
left in cycle 17,375, the write of row 41 was seen in cycle 17,388, and row 41
left in cycle 17,407 with the written mask. The two cases add 1,422 cycles to
``mirror`` (46,331 cycles in all), about 0.03 s at the run's speed.

Faults planted against the mirroring rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new checks of the mirror run were first run on the RTL before the link
input, with link events still on the learn input. S2 (``S2 after a session
loss: row 8 has up mask 00 at version 14, the peer holds 1f``, 8 of 8 rows),
R18 (``row 9 has up mask 00 at version 7, the peer holds 01``) and S4 (``the
link-down event ... is not in the decisions after 1501 cycles``, with 168 and
165 of 195 picks per lane on members that were down) failed there. On copies
of the new RTL with one rule broken each, these checks failed:

=====================================================  ===================================
Rule broken                                            Failing run and check
=====================================================  ===================================
a member-list write marks no row                       ``mirror``, R18
a restart received while up marks no row               ``mirror``, R15 (no mirror beat)
sync beats do not stop at an unfilled entry            ``mirror``, ``workload`` (content)
every row write marks its row, peer-live writes too    ``mirror``, writes that mark none
a link write marks its row whatever its mask           ``mirror``, writes that mark none
a stale link write marks by its event's mask           ``mirror``, writes that mark none
``link_ready`` high while the block is in reset        ``reset``
a cancelled mirror read still reads and fills          ``slots``, content of the beat
the pick ignores a full window                         ``mirror``, ``backpressure``
a learn event takes the entry in the pick's cycle      ``mirror``, R17
the pending bit is cleared at the pick (L7)            ``mirror``, L7 (row 41 left twice)
mirror read data also load the update's staging        ``mirror``, L9 (rows 42 and 41)
=====================================================  ===================================

The last two faults are kept as ``tests/cases/mirror_clear_at_pick.patch``
and ``tests/cases/mirror_read_into_merge.patch``. Each is a ``[[fault]]`` of
``signoff/duffel_mlag.toml``, so the sign-off command's ``faults`` check
plants it in a copy of the project and requires the bench item
``run/test=mirror`` to fail. ``signoff run --only lock,design,bench,faults``
passed both in 136 s. Before the directed cases existed, ``mirror`` passed on
the first. It failed on the second only through wrong decisions of row 8 in
its first walk, where link updates of rows 8 to 15 met mirror reads. With the
directed cases, ``mirror`` fails on the first with ``L7: row 41`` and on the
second with ``L9: row 42``.

The polarization check of ``hash`` counts the 64 joint picks of 2,048 keys
under two seeds whose ``seed_a[2:0]`` differ, and fails above a chi-square of
130 for 63 degrees of freedom. The RTL gave 44.8. With equal ``seed_a[2:0]``
the same count gives 14,404, so the check fails on polarized seeds.

Sign-off checks
~~~~~~~~~~~~~~~

In CI, ``signoff run signoff/duffel_mlag.toml --only
lock,design,bench,coverage,mutants`` runs the bench on the RTL, its coverage
and the mutants. The results of the whole sign-off run of release 1.2
(run r13, ``runs/r13.rst``):

=========  ===================================================================
Check      Result
=========  ===================================================================
bench      12 of 12 runs pass; ``decisions_per_cycle`` 2.0, ``latency_cycles``
           6; 4.2 s of simulation for all runs
coverage   lines 100% (894 of 894), branches 99.8% (416 of 417); the one
           branch missed is the saturation of the stale-event counter
mutants    passes: 30 of 30 mutants over all modules caught, 19 of 20
           control mutants caught
faults     passes: each of the six planted faults fails its named run
=========  ===================================================================

One control mutant survives, and no specified check can catch it:

* ``u_lane1.stage3_valid`` stuck at 1 as the enable of an orphan slice
  register. The slice register then also loads in cycles without a
  descriptor, which changes ``dec1_data`` only in cycles where
  ``dec1_valid`` is low, and :doc:`interface` leaves ``dec1_data`` undefined
  there.

Sign-off set aside one more control mutant by its own rule and drew another
in its place: ``u_learn_mirror.learn_mirrored`` stuck at 1 as the condition
of the replay buffer's write data register. Its rule found that the mutant
changes only the macro's pins while the macro is idle.

Release 1.0's run caught 18 of 20 control mutants. The second survivor there,
``u_sequencer.enqueue_turn`` stuck at 1, made the link input's entry win
every tie with the receive side for a queue entry, which :doc:`interface`
allowed while it left the order of the two sources free. :doc:`interface`
(Table updates) now makes the source that did not supply the last entry go
first, and ``backpressure`` catches the mutant with its source-turn case
(below).

Two mutants of all modules survived earlier draws and now fail. One updates
row 160 of the mirror-pending bits with every row of its group of 16, which
loses the row only when a walk reads the rest of the group first, so the
mirror run starts walks just after rows 160 and 48. The other drops one
merge bit of an orphan-map slice, which ``tables`` now reaches by setting and
clearing every port of all 16 VLANs of one word.

Queue sources under contention
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Late in ``backpressure`` the bench writes row 20 with an up mask of 0 and
holds every slot. It then sends link events of row 20 with the masks 1, 2, 3
and so on, and as many row reads of row 20, back to back (the queue depth
plus 4 of each). Once ``link_ready`` and ``rx_ready`` are both low behind the
full queue, the slots are released. Each read returns the number of link
events committed ahead of it as the row's up mask, which gives the commit
order of the two sources at the ports. From the entry after the one that
filled the queue, no source may have two entries enter in a row while the
other still has one waiting.

At seed 1 the commit order is ``LLRLRLRLRLRLRLRR`` (L a link event, R a row
read), where the first four entries filled the queue. A second case,
``queue turns``, does the same with ten link events and two peer link beats,
each updating a row of its own, and reads the order from the decisions of
descriptors that cycle through those rows (``LLLLRLRLLLLL`` at depth 4).
With the turn tied to 1 (``tests/cases/enqueue_turn_stuck.patch``) the run
fails with ``source turns: entries ... came from one source at a full
queue``. The patch is a ``[[fault]]`` of ``signoff/duffel_mlag.toml`` that
must fail ``run/test=backpressure``.

Known weaknesses
----------------

* A reserved mirror entry runs the replay timer while it waits for its read,
  and during a walk a full queue holds the south stream for about 256 cycles
  at a time, at any queue depth, when link events wait for the queue as
  well. The bench therefore sets the timers back to 600 and 16 once a
  session with a 16-cycle timeout is up, and starts the lossy phase of
  ``loss`` after the first walk. :doc:`interface` (Registers) states the
  margin that the timers need.

Own checks
----------

=========================  ===================================================  ==============================
Script                     What it does                                         Bad input
=========================  ===================================================  ==============================
``tests/reset_check/``     Icarus run from all-X registers: no control output   a patch that removes the reset
``run.sh``                 (valid, ready, slot request) is X or Z once the      of the transmit valid register
                           registers hold their reset values
``tests/scan_shift/``      shifts a pattern through all 8 chains of the placed  one scan input cut in a copy
``run.sh``                 netlist at the shift period and checks each chain's  of the netlist
                           length and inversion parity against the chain list
``tests/check_floorplan``  holds the placed database and the flow settings to   ``tests/cases/bad_floorplan``
``.tcl``                   the floorplan and scan targets                       and a bad chain list
``tests/physical/run.sh``  measures the clock and cell targets of the routed,   faults planted in the session
                           extracted design (below)                             on the same database
``tests/physical/``        counts the hold buffers by class (SRAM inputs, scan  the same database against a 1%
``hold_classes.sh``        inputs, port paths, flop to flop) with their share   limit
                           of cell area, under 10%
=========================  ===================================================  ==============================

Clock and physical report
-------------------------

``tests/physical/run.sh DATABASE.odb [DESIGN.spef]`` measures the targets
that sign-off does not measure. It reads the flow's slow and fast Liberty
lists, the database and its SPEF at both corners, then
``constraints/func.sdc`` after ``set ::clock_tree_built 1`` with the clock
propagated. Without a SPEF the parasitics are estimated from the placement,
and the report says so. Arrivals are those of the rising edge of
``core_clk`` from the ``clk`` port with the OCV derates of the SDC. The
insertion delay is the latest late arrival at a flop or SRAM clock pin. The
flop skew and the port-register window are the largest late arrival at one
clock pin against the early arrival at another, less the late minus early
arrival at the tree node where their paths part (the common-path
pessimism). The script traces the tree from each clock pin to the ``clk``
port and combines the branches at each node, so every pair is covered. The
register mean, the SRAM lead and the offsets of the hand-off table take each
arrival midway between early and late. You get
one PASS or FAIL line per figure, and the script exits non-zero on a miss or
on any input, corner or number that it cannot read. It writes
``report.txt``, ``results.tsv`` and ``port_register_arrivals.tsv`` (the port
registers' arrivals and offsets at both corners, for the neighboring blocks)
to ``$PHYSICAL_BUILD/run``, by default ``build/physical/run``.

====================  ================================================  ====================
Figure                Measured                                          Target
====================  ================================================  ====================
insertion_delay       latest late arrival at any flop or SRAM clock     at most 350 ps, slow
                      pin
flop_skew             late against early arrival of any two flops,      at most 80 ps, slow
                      less their common-path pessimism, clock gates
                      and SRAMs left out
port_register_window  the same over every flop on a function-mode       at most 60 ps, slow
                      path from an input (``scan_en`` aside) or to an   and fast
                      output
sram_clock_lead       lead of each of the 19 fakeram ``clk`` pins over  20 to 40 ps, slow
                      that mean
hold_buffer_area      area of the instances named ``hold<N>`` by        under 10%
                      ``repair_timing -hold``
slvt_share            count of ``_SL`` cells                            at most 32%
utilization           standard cells and macros over the core area,     reported only
                      with core and die size
====================  ================================================  ====================

Shares count standard cells only. Macros are left out, and so are taps,
fillers and decaps, which have no signal pin. ``run.sh --bad`` plants faults
in the same session on the same database: 16 buffers ahead of the clock pin
of the ``dec0_valid`` port register, 10 ahead of one SRAM clock pin,
``hold<N>`` buffers on flop data pins up to 15% of the standard-cell area,
and ``_SL`` masters on combinational cells up to 45% of the cells. It exits 0
only when each of the six figures with a target misses it and the
utilization is still measured. Utilization has no target of its own, so the
bad run cannot make it fail.

Runs on the routed design
-------------------------

Run r13 took the design of release 1.2 to GDS, and ``make signoff`` ran the
whole sign-off command and then the project's own checks on it
(``runs/r13.rst``). Every check of the sign-off command passed, among them
gate-level simulation of the synthesized and final netlists, equivalence,
``rtl``, crossings, placement, macros, grid, IR drop, electrical, slack,
clocks, DRC, LVS and routing. The four-state reset check passed on the RTL,
the scan shift passed through all eight chains of the routed netlist
(1,210 and 1,211 flops), and ``tests/physical`` met every figure: insertion
delay, flop skew, the port-register window, the SRAM clock lead and the
hold-buffer and SLVT shares. Each own check also failed on its bad input.
``make handoff`` writes the hand-off views from the finished database (``doc/integration.rst``).
