Integration notes
=================

These notes are for the owners of the blocks around Duffel-MLAG and for the
software that programs it. The port-level rules are in :doc:`interface`.

Ingress pipeline
----------------

The ingress pipeline drives both descriptor lanes every cycle it has traffic.
When ``desc_slot_req`` is high in cycle c, it must keep ``desc0_valid`` and
``desc1_valid`` low in cycle c+4. Requests come at most once in 16 cycles. A
descriptor sent into a granted slot is still decided, with ``slot_error`` set
in its decision, but the table update it displaced waits for another slot,
so treat ``slot_error`` as a fault of the ingress side.

Traffic manager
---------------

Each lane returns one decision exactly 6 cycles after its descriptor, with
the descriptor's tag. The decision's epoch counts the table writes that it
has seen, modulo 256. Two decisions with the same epoch were made against the
same tables.

L2 engine
---------

Learn and link events share the ``learn`` input. A link event carries the
logical port, the new local member-up mask and the list version of the row it
was computed for. Every member-list write advances the row's version by one
(mod 16) and clears the up bit of each position whose port changed. A link
event whose version does not match the row can only clear up bits, and is
counted. Send a fresh link event for a logical port with the new version once
the member-list write has been answered, because an event with the new
version that commits before the write is stale as well. The version has 4
bits, so make at most 15 member-list writes to one row between reading a
version and the commit of a link event that carries it. Otherwise the
version can wrap to a matching value.

While the replay window is full, ``learn_ready`` stays low, and a link event
waits behind the learn events ahead of it. See `Open points`_.

Peer-link MAC
-------------

The north stream (``tx``) and the south stream (``rx``) carry 128-bit beats.
The MAC must keep the order of beats in each direction. It may lose whole
messages, but never one beat of a two-beat message alone. After a reset the
block stays quiet on the sync session for 4,096 cycles before its first
restart, so that no beat from before the reset can start the new session.
That time must cover a round trip: the delay in each direction plus the
peer's time to answer must stay under 4,096 cycles, for example under 2,000
cycles each way.
Configuration messages from the CPU arrive on the south stream too, and must
be merged with the peer's messages at message boundaries. ``tx_ready`` is
taken combinationally into the transmit port register's hold enable, within
the north edge's 424 ps budget.

Software
--------

After reset, program the block through configuration messages in this order:

#. The timers register, if the defaults (a replay timeout of 4,096 cycles and
   a peer-loss count of 16) do not suit the peer link's round trip.
#. The hash register. The two chassis of a pair must have different
   ``seed_a[2:0]``, because these bits choose which bits of hash A pick the
   member, and only disjoint bits spread the flows independently on the two
   chassis.
#. Every logical-port row by whole-row writes, and every orphan-map word by
   whole-word writes. These overwrite the whole word, so use them only for
   initialization.
#. The failover mask.

From then on, change member lists with member writes, orphan bits with orphan
VLAN writes, and read rows back with row reads. The orphan map has no
read-back path, so software keeps its image. Each configuration message is
answered after it commits, with its tag.

Clock, reset and budgets
------------------------

``clk`` enters in the middle of the south edge. ``rst_n`` is synchronous and
registered at the south edge. Every port budget counts from the mean clock
arrival over the block's registers, and the port registers of all four edges
lie within a 60 ps window around it. The measured arrivals of the port
registers are delivered with the hand-off views.

The buffer-manager bus ``pass_in`` to ``pass_out`` has a fixed latency of two
cycles, no reset and no logic, and keeps running through a reset of the
block.

Hand-off views
--------------

The views for chip integration are made from the finished database of the
flow with::

   make handoff

It reads ``6_final.odb``, ``6_final.gds`` and ``6_final.spef`` from
``build/duffel_mlag/results`` and the mode constraints from ``constraints/``,
and writes into ``build/duffel_mlag/handoff``. It starts no flow stage, and
it stops with a message when ``6_final.odb`` is missing. To hand off the
results of another run, set ``HANDOFF_FROM`` to their folder and
``HANDOFF_DIR`` to a new output folder. Every view is remade when the content
of the database, the constraints or a hand-off script changes, and the target
is then up to date until one of them changes again. The sessions'
logs and intermediate files stay in the ``work`` folder inside the output
folder, which is not part of the hand-off.

=================================  ===========================================================
File                               Contents
=================================  ===========================================================
``duffel_mlag.gds``                the layout, a copy of ``6_final.gds``
``duffel_mlag.lef``                abstract (``write_abstract_lef -bloat_occupied_layers``)
``duffel_mlag_SS.lib``             timing model of the function mode at SS, 0.63 V, 100 C
``duffel_mlag_TT.lib``             the same at TT, 0.70 V, 25 C
``duffel_mlag_FF.lib``             the same at FF, 0.77 V, 0 C
``duffel_mlag.v``                  netlist without taps, fillers and decaps
``duffel_mlag.spef``               extracted parasitics, a copy of ``6_final.spef``
``duffel_mlag_func.sdc``           standalone constraints of the function mode
``duffel_mlag_shift.sdc``          standalone constraints of the scan shift mode
``duffel_mlag_port_arrivals.tsv``  clock arrival at every port register, slow and fast corners
``README.txt``                     the source database with its checksums, and each file's
                                   source and corner
=================================  ===========================================================

The abstract obstructs every layer from M1 to M9 over the whole outline, so
no wire of the top level can cross the block. The supply pins are the M9
straps of ``VDD`` and ``VSS``.

Each timing model is written in an OpenROAD session of its own with the
Liberty of that corner alone, because with several corners loaded the fast
model takes the slow corner's clock to output. The clock tree of the block is
inside the model, so an input's setup and hold and an output's delay are
stated at the pin against ``clk`` at its pin. The model is written from a
copy of ``constraints/func.sdc`` without its driving cells, since the driver
of ``clk`` would otherwise add about 20 ps to every arc. The models hold no
clock uncertainty and no derate, so apply your own at the top level. Arcs
through the SRAMs rest on their typical-only views and are estimates.
Ports without a timed path in the function mode have no arcs. These are the
inputs that reach no register, the tied outputs and ``scan_en``, which the
mode holds at 0. ``README.txt`` lists them.

The SDC files need no other file. The port budgets are set against the
register whose clock arrival is nearest the mean over all registers, and
each delay names that register's clock pin as its ``-reference_pin``. When
you time the block from its netlist and SPEF, its budgets therefore count
from the same arrival as in sign-off. Both files are read back on the
hand-off netlist and SPEF, where they must give no warning and the same worst
slacks as the mode's own constraints.

The port arrivals are those of the project's clock report
(``tests/physical``), in ps:

===================  ==============================================================
Column               Contents
===================  ==============================================================
``register``         the port register
``port``             the port that it samples or drives
``edge``             the die edge of the port
``arrival_slow_ps``  rising edge of ``core_clk`` at the clock pin, slow corner
``arrival_fast_ps``  the same at the fast corner
``offset_slow_ps``   the arrival less the mean over all flops, slow corner
``offset_fast_ps``   the same at the fast corner
===================  ==============================================================

The arrival is taken midway between the early and late arrivals of the
extracted design. The target fails when a view is empty, when the abstract
misses a pin or an obstruction, when a model misses an arc on a timed port,
or when the clock report measures no window. A miss of the clock report's
own targets does not stop the hand-off, and ``README.txt`` states whether
the window is met.

Open points
-----------

The following behaviours are known and not yet changed:

* After a peer-loss timeout or a reset of the peer, the peer-live bits held
  by each chassis are not refreshed. Link events applied locally while the
  session was down, and peer link updates still queued when a block was
  reset, are not sent again after the new handshake. Until the link state of
  that logical port changes again, a chassis can keep a stale peer-live bit.
  Software can repair it with member writes and row writes.
* Link events share the in-order learn input. When the peer stops
  acknowledging, the replay window fills after 256 learn events, and a local
  link-down event then waits for the peer-loss timeout (by default 16 replay
  timeouts, about 62 us) before it reaches the port table.
