Duffel-MLAG specification
=========================

Duffel-MLAG is the multi-chassis LAG peer sync engine of the 1.2 Tb/s campus
switch. For each forwarding descriptor of its two ingress lanes it decides
which local member of a link aggregate carries the frame, and which ports a
frame from the peer link may still reach. It also keeps the peer chassis
informed of local learn and link events, and applies table updates from the
peer and from the CPU.

The block is one flat ASAP7 partition of about 49,000 standard cells and 19
SRAM macros. It runs at 1.06 GHz (0.943 ns) at the SS corner, 0.63 V and
100 C. The ports, formats and rules that you see from outside are in
:doc:`interface`. This document gives the implementation: units, pipeline,
memories, floorplan, clocking, power and test, with the sizes and margins
that follow from them.

Units
-----

Each lane is one ``mlag_lane``. The shared units sit once in the top,
``duffel_mlag``.

=======================  ==========================  ==========================================================
Unit                     Module                      Function
=======================  ==========================  ==========================================================
key hasher (per lane)    ``mlag_key_hasher``         CRC-32 and CRC-16 of the 320-bit key, seed folded in after
                                                     the read edge
member resolver          ``mlag_member_resolver``    picks a live local member by hash A, else the peer link,
(per lane)                                           else drop
split-horizon filter     ``mlag_split_horizon``      masks a peer-link frame's candidates with the orphan map
(per lane)                                           and the failover mask
update sequencer         ``mlag_update_sequencer``   pending-update queue, slot requests, read-modify-write,
                                                     write broadcast to every copy, epoch counter
learn mirror             ``mlag_learn_mirror``       sync session, sync beats, 256 x 128 replay buffer,
                                                     go-back-N replay, timers, link-state walk
receive decoder          ``mlag_rx_decoder``         framing and decoding of the south stream
transmit arbiter         ``mlag_tx_arbiter``         round-robin merge onto the north stream
skid buffers             ``mlag_skid_buffer``        port register and two-entry buffer of the learn, link
                                                     and receive inputs
pass-through             ``mlag_pass_through``       two flop stages of 576 bits, no reset and no logic
wrappers                 ``mlag_sram_256x128``,      ``fakeram_256x128``, ``fakeram_256x64``,
                         ``mlag_sram_256x64``,       ``ICGx1_ASAP7_75t_L`` with its test enable on ``scan_en``
                         ``mlag_clock_gate``
=======================  ==========================  ==========================================================

Lane pipeline
-------------

A lane has six register stages, so a decision leaves exactly 6 cycles after
its descriptor. The requirement allows 7, and the switch pipeline fixes the
latency, so the spare cycle stays unused.

=====  ===========================================  ==============  ==========================================
Edge   Registers                                    Placed at       Work before the edge
=====  ===========================================  ==============  ==========================================
1      descriptor port registers                    west edge       none
2      address, header, first half of both CRCs,    middle band,    header decode, XOR trees
       SRAM drive registers                         west
3      SRAM input registers (the read edge);        macros          address travel to the lane's 9 macros
       failover mask, hash register and epoch
       sampled
4      8-bit orphan slice of each bank, port-table  pin channels    SRAM access (218 ps), 16:1 slice select
       row, second half of both CRCs
5      resolution, filter, seed contribution        middle band,    member selection, masking
                                                    east
6      decision port registers                      east edge       assembly and travel
=====  ===========================================  ==============  ==========================================

Every table read of a descriptor happens at its read edge, in all nine SRAMs
of the lane and in the failover and hash registers at once. The decision's
epoch is sampled at the same edge, so a decision always belongs to exactly
one epoch.

The seeds are sampled at the read edge with the tables, and their
contribution to each CRC is added after it. A CRC of a fixed-length key is
linear in its initial value, so ``crc(seed, key) = crc(0, key) ^ crc(seed,
0)``, and the second term is a fixed 32 x 32 (or 16 x 16) XOR map of the
seed. A seed written at a slot therefore takes effect for exactly the
descriptors whose epoch includes the write.

Memories
--------

=====================  ========================  ==========================================================
Memory                 Macros                    Organization
=====================  ========================  ==========================================================
logical-port table     2 x 256 x 64, one a lane  one row per logical port
VLAN orphan map        16 x 256 x 128, 8 a lane  bank k holds ports 8k to 8k+7 of all 4,096 VLANs at
                                                 address VLAN[11:4]; VLAN[3:0] selects 8 of the 128 bits
replay buffer          1 x 256 x 128             entry = sequence number mod 256
=====================  ========================  ==========================================================

The 18 table macros are single-ported, so every access of the sequencer
needs a slot in which neither lane reads. The sequencer requests the slot
with ``desc_slot_req``, and the ingress pipeline leaves both lanes empty
exactly 4 cycles later. Counting from a request in cycle q, the lanes' port
registers are empty in cycle q+5, the sequencer's access is loaded into the
SRAM drive registers at edge q+6 if both lanes are indeed empty, and the
macros act at edge q+7. Read data is captured at edge q+8.

The macros have no bit mask, so every update that changes part of a word is a
read-modify-write over two slots. The sequencer takes one queue entry at a
time, so nothing changes the row between its read slot and its write slot.
For an orphan-map VLAN update, each of the 16 banks reads its word into a
128-bit capture register in its pin channel at the read slot, the capture
register takes the VLAN's new 8 bits in place, and at the write slot every
bank writes its capture register back. One VLAN therefore changes in all 16
macros at one edge. The capture registers (2,048 flops) are clock-gated and
idle between updates.

The fakeram views are typical only. Sign-off derates them by 10%, and every
figure that depends on them is an estimate. Their simulation model ORs a
write into the old contents and drives X after a cycle without ``ce_in``, so
the testbench uses a corrected model, and no register captures read data
except in the cycle after an enabled read.

Sync session
------------

The sync protocol is in :doc:`interface` (Peer-link streams). The learn mirror
owns the session state, the replay buffer and both timers. The receive
decoder frames and decodes the south stream and passes sync, acknowledge,
negative-acknowledge, restart and answer beats to the learn mirror, and
configuration messages and peer link beats to the sequencer's queue. The
transmit arbiter takes stand-alone control beats from the learn mirror,
responses from the sequencer and sync beats from the replay buffer in turn.

The replay buffer is single-ported. A new beat is written at ``next_seq`` and,
when no older beat waits, is sent in the same cycle. Otherwise beats are read
back from ``tx_ptr``. A read has priority over a write, so the learn input
waits while a replay runs.

Link-state mirroring
--------------------

Local link events arrive on their own input and go straight to the update
queue, so a dead peer that fills the replay window never holds back a local
link-down event. The peer learns the local member-up mask of each row from a
walk over 256 mirror-pending bits instead (:doc:`interface`, Link-state
mirroring). A bit is set by every port-table write that changes a row's mask,
and all bits are set when a session comes up or a restart arrives, so a mask
changed while the session was down, or lost with either side's queue in a
reset, is sent again.

The walk reserves its window entry and sequence number when it picks a row.
Its read takes a slot of its own and fills the entry, so the sequencer never
waits for the window and the north stream waits only for an entry that is
still unfilled. A walk of all rows takes at least 4,096 cycles, and the peer's
read-modify-writes of the beats take about 12,000.

The protocol and the sequencer's pipeline were model-checked before the RTL
of those units was written. The models, their sizes and their findings are in
:doc:`models`.

Floorplan
---------

The outline is a rectangle 1.25 times as tall as it is wide. Its core is
sized for a starting utilization of 52%, counted as the standard-cell area
of the scan-inserted netlist plus the macro area, over the core area. The
macros alone take 25,280 um2 (17 x 16.72 x 84 um plus 2 x 16.72 x 42 um).
With the planned 51,000 cells at about 7,070 um2, the core is about 223 um
wide and 279 um tall (62,200 um2).

The RTL is frozen at the revision that first took the design through routing
(queue depth 6). At that size the 52% starting utilization gives this
outline, which is now fixed:

==========  =====================  ===========
Boundary    Width x height (um)    Area (um2)
==========  =====================  ===========
die         228.960 x 285.120      65,281
core        224.640 x 280.800      63,079
==========  =====================  ===========

The core held 7,491 um2 of standard cells in the scan netlist and
25,281 um2 of macros, 51.95% of its area (run r3, floorplan step). From the
freeze on, the flow takes the core at this size (``OUTLINE_CORE``), and the
floorplan check in CI holds it there. An RTL change needs a reason from a
report, a review finding or a failing test. The link input of review cases S2
and S4 is such a change. It added about 3,000 cells, and the queue depth was
set to 4 to keep near 49,000 (``runs/depth.rst``), which fills the frozen
core to 52.01%.

================  ================  ==========================================================
Region            y (um, approx.)   Contents
================  ================  ==========================================================
north strip       269 to 279        pass-through stage 1, transmit port registers
north macro row   185 to 269        replay buffer, lane 0 orphan banks 0 to 7
middle band       94 to 185         lane 0 (upper half) and lane 1 (lower half) from west to
                                    east; sequencer, receive decoder and learn mirror near the
                                    middle
south macro row   10 to 94          both port tables stacked, lane 1 orphan banks 0 to 7
south strip       0 to 10           pass-through stage 2, receive and scan port registers,
                                    clock entry
================  ================  ==========================================================

The fakeram pins lie on one long side, on M4. In each row the nine slots run
from west to east as the single macro (the replay buffer, or the two port
tables stacked) with its pin channel, then four facing pairs. In a pair one
macro is mirrored (MY, pins east) and one is not (R0, pins west), around a
shared channel of about 10 um. The two middle pairs stand back to back near
x = 124 um in both rows. The pass-through bus runs vertically over those two
macro bodies on M5 and M7, which the macros leave free. Its pins span about
60 um of the north and south edges there, with stage 1 in the north strip
and stage 2 in the south strip, so only the stage-to-stage wire crosses the
die. M5 and M7 give 1,250 and 937 tracks over those 60 um, so the 576 wires
take about a quarter of each. The lanes' east-west traffic crosses the bus on
M4 and M6.

Each channel holds its pair's read-slice selects, read capture registers and
update capture registers. The SRAM inputs need 50 ps of hold, so the write
data and address reach the macros from registers about 50 um away or more,
and the SRAM clock pins sit at the early side of the flops' arrival band.

Ports are placed by edge as in :doc:`interface` (Ports). The west edge holds
the 836 descriptor pins and the learn interface, the east edge the 226
decision pins, the north edge ``pass_in`` over the middle 60 um and the
transmit interface, and the south edge ``pass_out`` under the middle 60 um,
the receive interface, ``rst_n``, the scan pins and ``clk`` in the middle.

Signals route on M1 to M7. The power grid uses M8 and M9 only.

Timing budgets
--------------

========================  ==========  ==================================================
Path                      Budget      What is left inside the block at 943 ps
========================  ==========  ==================================================
descriptor in (west)      424 ps      519 ps for the input buffer, wire and setup
learn in (west)           377 ps      566 ps
pass_in (north)           519 ps      424 ps for the input buffer to stage 1 in the strip
rx, tx_ready in (south,   424 ps      519 ps
north)
decision out (east)       472 ps      471 ps for clock-to-output and the output buffer
pass_out (south)          330 ps      613 ps from stage 2 in the strip
tx, rx_ready, slot        424 ps      519 ps
request out
========================  ==========  ==================================================

Every budget counts from the mean clock arrival over all registers, as
sign-off measures it. The port registers of all four edges must lie within
the 60 ps window that the neighbours budget against, late against early
arrivals with OCV, and inside sign-off's own port check, which allows 5% of
the period (47 ps).

The SRAM read is the tightest internal path: 218 ps of access, derated by
10% to 240 ps, then a 16:1 slice select and the wire to the channel register.
The stage-1 to stage-2 CRC half and the stage-2 to read-edge address travel
to the farthest macro (about 180 um) are the next tightest.

Clocking
--------

``clk`` enters in the middle of the south edge. One balanced tree reaches
every flop and all 19 SRAM clock pins, which hang on the register tree
rather than a separate macro tree. Clock gates drive the replay buffer's
clock pin and the registers that hold table writes (the update queue
entries, the write staging registers and the update capture registers). The
replay buffer's gate is a strong ICG placed at the macro, so its delay into
the 25 fF pin stays close to a leaf buffer's. The flow uses ICGx8DC in SLVT
(32 ps into 30 fF at SS), because no tree node near the macro is early
enough to put the pin in its lead behind an ICGx4 in LVT (65 ps).

=======================================  ===========================
Target (slow corner)                     Value
=======================================  ===========================
insertion delay to any flop or SRAM      at most 350 ps
clock pin
skew between flops                       at most 80 ps
port registers of all four edges         within a 60 ps window
SRAM clock pins                          20 to 40 ps ahead of the mean
clock-pin slew (typical corner)          at most 60 ps
=======================================  ===========================

Setting the SRAM clock pins early gives their inputs hold margin: with the
SRAM clock 60 ps after the launching flop, as an 80 ps band would allow,
about 10,000 hold buffers would be needed on the 2,494 SRAM inputs. The
address paths can spare the 20 to 40 ps.

The flow aims inside these limits, at insertion delay of at most 320 ps,
flop skew of at most 60 ps and port registers within 25 ps of the mean on the
routed design, so that the noise of one placement does not decide a target.
The tree is built in three steps.

==========================  ===================================================  =====================
Step                        Structure                                            Script
==========================  ===================================================  =====================
before the tree             SRAM clock pins and the replay buffer gate's clock   ``flow/cts_pre.tcl``
                            input taken off the clock net; clock wires
                            estimated on M5; SLVT buffers only
tree builder                BUFx16f root, BUFx4 to BUFx12f trunk, BUFx12f        ``flow/cts.mk``
                            leaves of at most 30 registers within 40 um, double
                            spacing on the upper half of the levels
after the tree              leaf buffers of the strip registers placed in their  ``flow/cts_post.tcl``
                            strip; the builder's root buffers and the gates'
                            own tree removed, each gate hung on a
                            register-tree node near it, each SRAM pin hung on
                            a BUFx12f or BUFx16f at the node that sets it
                            30 ps ahead, which drives a second BUFx12f beside
                            the macro's clock pin (the two macros of a facing
                            pair share the first buffer at a register-tree
                            node), and BUFx24 in place of BUFx12f on each leaf
                            whose port registers come more than 4 ps early
ECO                         BUFx12f back on each BUFx24 leaf whose port          ``flow/eco_window.tcl``
                            registers come more than 12 ps late on the
                            extracted routed wires; the first buffer of SRAM     ``flow/eco_sram_lead.tcl``
                            pins that lead by under 20 ps moved one node up
                            the tree where that brings them to 20 to 40 ps
==========================  ===================================================  =====================

A leaf of 30 registers within 40 um keeps the clock-pin slew of a BUFx12f
near 30 ps at the slow corner. Clock nets that drive buffers or gates route on
M5 to M7 (``set_routing_layers -clock`` before global routing), where the
wire estimate puts them. The flow repairs the SRAM inputs to 30 ps of hold on
its estimates, because in run r6 the extracted hold slack at those pins fell
up to 48.8 ps short of the global-route estimate once the SRAM clock's own
error was taken out (``runs/ct1.rst``).

Run r6's routed tree missed insertion delay and the port-register window,
and a structure with branch buffers for the port registers, gates and SRAMs
(``runs/ct1.rst``) did better on the placement estimate but not on
global-route parasitics. The builder's leaves are left where it hangs them,
because moving them to other trunk nodes widened the flop skew on both
estimates (``runs/ct2.rst``). In run r8 the north strip's leaves exceeded the
60 ps clock slew at TT (80 ps), because each strip is a region whose group
holds only the strip registers, so the legalizer kept the leaf buffers out of
it and put some of them in the macro channels, up to 38 um from their
registers. The leaf buffers whose registers lie mostly in a strip now join
the strip's group at the centre of those registers, where the strips have
room (the registers fill at most 61% of any 8 um column). The north strip
comes 7 to 17 ps later once routed than on the placement estimate, so some
of the leaves that the tree stage delays end up late, and the ECO gives
them their BUFx12f back (``runs/r12.rst``). On the final database of
release 1.2 (runs r12 and r13), with OCV, the tree gives 313.8 ps of
insertion delay (late arrivals), 71.6 ps of flop skew and a 59.0 ps
port-register window at SS (46.7 ps at FF; late against early arrivals
less the common-path pessimism), and all 19 SRAM clock pins lead by 23.9 to
36.9 ps. The window's ends, ``u_tx_arbiter.port_data[96]`` (north) and
``u_lane0.stage1_key[215]`` (west), part at the first trunk node with 8.8 ps
of common pessimism, so it meets its 60 ps by 1.0 ps. In run r12, lane 0's
banks 2 and 3 led by only 7.2 and 7.3 ps: they share a first buffer at a
level-2 node, and its routed net of about 80 um to their two pin buffers
(22.6 fF) put them 22 ps later than the global-route estimate did. The ECO
moved that buffer to the net above the node, whose stage took 21.4 ps, and
the two lead by 29.0 and 28.8 ps (``runs/r13.rst``). Run r13 signed off with
40.6 ps of clock slew at TT, at ``rst_n_q``.

Constraints are in ``constraints/func.sdc`` and ``constraints/shift.sdc``.
Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes, with 5%
OCV derates on cells and nets and 10% on the typical-only SRAM views.

Power
-----

The power mesh is on M8 (horizontal) and M9 (vertical), and it reaches the
M1 and M2 followpins and the SRAMs' M4 supply pins through via stacks, with
no straps on M3 to M7. Each rail is fed by bumps 50 um apart, each modelled
as feed points along the M9 straps under its 16 um pad.

The static IR drop must stay within 3% per rail at the workload's power,
with 5 mW added for each 256 x 128 macro and 3 mW for each 256 x 64. The
macros then draw 91 mW. Each macro row draws about 46 mW over 223 um by 84 um,
which is 2.5 W/mm2, so the M8 and M9 straps over the rows are sized for that
density.

Test
----

All flops are scan flops (``SDFHx*``, whose inverting ``QN`` output inverts
each chain). They form 8 chains balanced to within one flop, stitched by
location after global placement, with their ports on the south edge. Shift
runs at 100 MHz. In ``func`` the SDC holds ``scan_en`` at 0. In ``shift`` it
is left free and timed as an input, so its tree to every scan-enable pin and
clock-gate test pin is timed in one mode.

LVT is the first flavour, used for the flops. The clock tree's buffers are
SLVT, which takes about 45 ps off the insertion delay of the 9 buffer stages
from the clock pin to a register (``runs/ct2.rst``). They are about 980
cells, 1.6% of the total. RVT serves non-critical logic, and SLVT is held to
at most 32% of cells.

Sizes
-----

==================================================  ==================
Unit                                                Cells (estimate)
==================================================  ==================
key hashers, both lanes                             14,000
lane registers, resolvers, filters, slice selects   11,000
pass-through                                        1,152
update sequencer at depth 8                         8,000
orphan-map update capture and merge, 16 channels    4,300
learn mirror and transmit arbiter                   4,000
receive decoder and registers                       4,000
synthesis buffers and the rest                      4,500
link input and link-state mirroring                 2,800
total                                               53,800
==================================================  ==================

The estimate gave each queue entry about 500 cells, and synthesis measured
about 1,100. The requirement's 49,000 cells is an estimate, and the queue
depth ``UPDATE_QUEUE_DEPTH`` is set from 4 to 16 after trial synthesis to come
nearest it (4 in this build, 49,810 cells). A shallower queue holds off learn
and receive traffic sooner during update bursts, and leaves decision
throughput unchanged. The cell ceiling that sign-off holds the synthesized
netlist to is 1.5 times the locked setting of 98,000.
