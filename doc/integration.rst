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

Buffer manager
--------------

The buffer manager's 576-bit bus enters on ``pass_in`` at the north edge and
leaves on ``pass_out`` at the south edge two cycles later, where ``pass_out``
in cycle c+2 equals ``pass_in`` in cycle c. It passes through two flop stages
and no logic. Stage 1 (``u_pass_through.north_stage`` in the netlist) is
placed in a fenced strip about 10 um deep along the north edge of the core,
and stage 2 (``u_pass_through.pass_out``) in the same kind of strip along the
south edge. Both stages lie under the middle 60 um of their edge, where the
pins are, and only the stage-to-stage wire crosses the die, on M5 and M7 over
the middle macro pairs. The input budget of 519 ps leaves 424 ps to stage 1,
and the output budget of 330 ps leaves 613 ps from stage 2.

Neither stage has a reset, and the bus keeps running through a reset of the
block. Both stages are scan flops in the block's chains. While ``scan_en`` is
high, ``pass_out`` therefore carries scan data instead of ``pass_in``.

L2 engine
---------

Learn events go to the ``learn`` input and local link events to the
``link`` input, next to it on the west edge, each with its own port register
and two-entry buffer and the same 377 ps budget. A learn event of any kind
other than 0 is now dropped and sets error bit 4.

A link event carries the logical port, the new local member-up mask and the
list version of the row it was computed for. It needs only a free entry of the
update queue, so a peer that has stopped acknowledging never holds it back.
``link_ready`` is high only while both entries of its buffer are free, so it
falls for a few cycles after each event that waits for the queue. Every
member-list write advances the row's version by one (mod 16) and clears the
up bit of each position whose port changed. A link event whose version does
not match the row can only clear up bits, and is counted. Send a fresh link
event for a logical port with the new version once the member-list write has
been answered, because an event with the new version that commits before the
write is stale as well. The version has 4 bits, so make at most 15
member-list writes to one row between reading a version and the commit of a
link event that carries it. Otherwise the version can wrap to a matching
value.

The block tells the peer the current up mask of each row that changed, not
the events. After every handshake and every restart from the peer it sends
all 256 rows again, which takes at least 4,096 cycles, and learn events wait
behind the walk's reserved entries meanwhile.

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

Software need not refresh the peer's view of the link state. After a reset of
either chassis or a peer-loss timeout, the next handshake sends every row's
current up mask to the peer. The ``counters`` register counts these mirror
beats in bits 31:16, where it counted unmirrored link events before the link
input.

Port budgets
------------

``clk`` enters in the middle of the south edge. Every input and output delay
in ``constraints/func.sdc`` counts from the mean clock arrival over the
block's registers (``at_mean_arrival core_clk``), not from the clock pin. An
input budget is the time from a clock edge at that arrival to the latest
arrival of your signal at the pin. An output budget is the time your side
takes from the pin to its capture at the next edge. The minimum delay is 0
on every port. The SDC drives every input with ``BUFx2_ASAP7_75t_L`` and
loads every output with 5 fF, or 10 fF on the decisions.

=====  =================================  =========  ===========  ======================
Edge   Ports                              Direction  Budget (ps)  Neighbour
=====  =================================  =========  ===========  ======================
west   ``desc0_*``, ``desc1_*``           in         424          ingress pipeline
west   ``desc_slot_req``                  out        424          ingress pipeline
west   ``learn_valid``, ``learn_event``   in         377          L2 engine
west   ``learn_ready``                    out        377          L2 engine
west   ``link_valid``, ``link_event``     in         377          L2 engine
west   ``link_ready``                     out        377          L2 engine
east   ``dec0_*``, ``dec1_*``             out        472          traffic manager
north  ``pass_in``                        in         519          buffer manager
north  ``tx_valid``, ``tx_data``          out        424          peer-link MAC
north  ``tx_ready``                       in         424          peer-link MAC
south  ``pass_out``                       out        330          buffer manager
south  ``rx_valid``, ``rx_data``          in         424          peer-link MAC
south  ``rx_ready``                       out        424          peer-link MAC
south  ``rst_n``                          in         424          chip reset
south  ``scan_en``, ``scan_in``           in         424          tester
south  ``scan_out``                       out        424          tester
=====  =================================  =========  ===========  ======================

In the function mode ``scan_en`` is held at 0, and its budget constrains no
path there. In the scan shift mode (``constraints/shift.sdc``, 10 ns) every
input and output takes 4,000 ps, 40% of the period, from the same mean
arrival.

Port-register clock arrivals
----------------------------

Your budgets meet the block's at its port registers, and their clock arrival
is what you budget against. The target is a window of 60 ps over the port
registers of all four edges at the slow corner with OCV. It is measured as
the latest late arrival at one port register against the earliest early
arrival at another, less the pessimism of their common clock path, and the
README gives the measured window and whether it is met. The table gives the
arrivals of each edge at the slow and fast corners, taken midway between the
early and late arrivals at the clock pin of the extracted design, and the
arrival of every port register is in ``duffel_mlag_port_arrivals.tsv`` of
the hand-off views.

.. include:: windows.rst

Reset
-----

``rst_n`` is synchronous and active low. It is registered once
(``rst_n_q``), and that register drives the synchronous reset of every
register that has one. It is a port register like the others, with the 424 ps budget and a clock
arrival inside the window above.

If ``rst_n`` is low at the pin in cycles a to b, every register with a reset
holds its reset value in cycles a+2 to b+2. The outputs then behave as
follows:

=================================  ====================  ==================================================
Outputs                            Cycles a+2 to b+2     After the reset
=================================  ====================  ==================================================
``dec0_valid``, ``dec1_valid``     low                   high 6 cycles after each descriptor, from the one
                                                         presented in cycle b+2
``desc_slot_req``                  low                   requests slots as table updates arrive
``learn_ready``, ``link_ready``,   low                   can rise in cycle b+3
``rx_ready``
``tx_valid``                       low                   high when a message is ready (a configuration
                                                         response, or the first restart after 4,096 quiet
                                                         cycles)
``dec0_data``, ``dec1_data``,      undefined             defined while their valid bit is high
``tx_data``
``pass_out``                       ``pass_in`` of two    the same, without a break
                                   cycles before
``scan_out``                       no function           no function outside scan shift
=================================  ====================  ==================================================

Beats and events transferred in cycles a and a+1 and descriptors presented in
cycles a to b+1 are lost, as are pending table updates and configuration
messages not yet answered. The tables in the SRAMs keep their contents, but
the configuration registers return to their reset values. Reprogram them as
described under Software.

Scan
----

Every flop is a scan flop (``SDFHx*``), and the flow stitches them by location
into 8 chains after global placement. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``. The flops are split by x into 8 stripes of equal count, with
chain 0 in the westmost. A chain climbs the west half of its stripe from
south to north in rows of 2.16 um that alternate direction, then comes back
down the east half, so both of its pins lie on the south edge under its
stripe.

==============  =========  ===========================================================
Port            Direction  Function
==============  =========  ===========================================================
``scan_en``     in         high to shift, low to capture and in function, and
                           enables every clock gate while high
``scan_in``     in         8 chain inputs
``scan_out``    out        8 chain outputs
==============  =========  ===========================================================

There is no other test-mode port. Shift runs at up to 100 MHz, with the
4,000 ps budgets of the shift mode on every port. Hold ``scan_en`` low in
function, where the function constraints take it as 0. The full order of a
run's chains is in ``scan_chains.tsv`` of its results folder.

.. include:: scan-chains.rst

Power
-----

The supply pins of the block are its M9 straps of ``VDD`` and ``VSS``. Each
rail is fed by bumps on a 50 um lattice with 16 um pads. The two lattices are
interleaved at 25 um, with each ``VSS`` bump at the centre of four ``VDD``
bumps, and centred on the die with ``VSS`` on the outermost rows and
columns. Sign-off models a bump as feed points on the M9 straps of its rail
under its pad (``signoff/duffel_mlag.bumps.toml``, written by
``flow/bumps.tcl``).

The fakeram macros have no power views, so sign-off takes these estimates
for their power:

=====================  =====  ==============  =============
Macro                  Count  Power (each)    Power (total)
=====================  =====  ==============  =============
``fakeram_256x128``    17     5 mW            85 mW
``fakeram_256x64``     2      3 mW            6 mW
all macros             19                     91 mW
=====================  =====  ==============  =============

The total power and the drops below therefore rest on estimates too. The
drops are computed with ideal supplies at the feed points. The drop of your
grid and package up to the bumps adds to them, and the 3% limit per rail must
be shared between the two levels.

.. include:: power.rst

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
``duffel_mlag_SS.lib``             late timing model of the function mode at SS, 0.63 V, 100 C
``duffel_mlag_SS_early.lib``       early timing model of the same corner
``duffel_mlag_TT.lib``             late timing model at TT, 0.70 V, 25 C
``duffel_mlag_TT_early.lib``       early timing model of the same corner
``duffel_mlag_FF.lib``             late timing model at FF, 0.77 V, 0 C
``duffel_mlag_FF_early.lib``       early timing model of the same corner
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

Each corner has a late and an early timing model. Read the late model with
``read_liberty -max`` and the early one with ``read_liberty -min``, so that
your setup checks take the block's latest output times and your hold checks
its earliest. The two models carry the same setup and hold arcs and differ
only in their clock-to-output tables, because a Liberty cell holds one
clock-to-output arc per edge. A top level that reads the late model alone
takes the latest output time for its hold checks as well, which is
optimistic by up to the spread between the block's latest and earliest
output times (36.1 ps at SS and 15.6 ps at FF in run r13).

Both models of a corner are written in one OpenROAD session with the Liberty
of that corner alone, because with several corners loaded the fast model
takes the slow corner's clock to output. They are written from a copy of
``constraints/func.sdc`` without its driving cells and derates, since the
driver of ``clk`` would otherwise add about 20 ps to every arc. The models
hold no clock uncertainty and no derate, so apply your own at the top level.
Arcs through the SRAMs rest on their typical-only views and are estimates.

``write_timing_model`` of the installed OpenROAD takes each output's latest
arrival, which already includes the port load of the SDC, and builds the
table by adding the output driver's delay into the top level's load once
more. Its tables are therefore late by the delay of that load (10 to 27 ps
at SS for the 5 and 10 fF loads), and it writes no early arc at all. The
hand-off script keeps the writer's tables but moves each one, per output and
edge, so that at the port load of ``duffel_mlag_func.sdc`` it gives the
block's own latest time (late model) or earliest time (early model). Note
that the model gives each output pin the capacitance of the block's own port
wire, which your timer adds to your load, and the tables count it in.

The slope of every output table is that of the output driver alone, so at
loads other than those of ``duffel_mlag_func.sdc`` the model leaves out the
port wire's resistance into the extra load. On six outputs at SS, between no
load and 30 fF, the model of run r6 was up to 1.9 ps later than the block. That is
pessimistic for setup and optimistic for hold, so add 2 ps to the hold
margin of paths from this block when your loads differ from the SDC's.

The block's clock tree is carried by the ``clk`` pin of the model as a
minimum and a maximum clock-tree path (139.5 and 193.4 ps for a rising edge at
FF in run r13).
The setup and hold arcs of the inputs and the clock-to-output arcs count
from the end of that path, so they give the block's own timing only when
you time the top level with a propagated clock. With an ideal clock every
input's setup time reads the minimum path too late and its hold time the
maximum path too early.

The models of run r13 match the routed block to 0.01 ps at every corner, on
the setup and hold times of the 1,626 timed inputs and on the latest and
earliest output times of the 931 timed outputs, at the port loads of
``duffel_mlag_func.sdc``.

Ports without a timed path in the function mode have no arcs. They are
listed in ``README.txt`` and explained below.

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
extracted design, and the window from late against early arrivals. The target fails when a view is empty, when the abstract
misses a pin or an obstruction, when a model misses an arc on a timed port,
or when the clock report measures no window. A miss of the clock report's
own targets does not stop the hand-off, and ``README.txt`` states whether
the window is met.

Pin positions
-------------

Every signal pin lies on the die edge given below, on the layers given. The
table is generated from the finished database by ``make handoff-pins`` and
lists one row for each bus on each edge.

.. include:: pins.rst

Ports without timing arcs
-------------------------

These ports have no timed path in the function mode, so the timing models
give them no arc. All of them follow from the message formats in
:doc:`interface`.

=======================  =========  ===========================================================
Ports                    Direction  Reason
=======================  =========  ===========================================================
``tx_data[127]``         out        tied high: every north message is one beat, so each beat
                                    starts a message and ``som`` is always 1
``tx_data[126]``         out        tied low: the types sent north are 1 to 7, so the top bit
                                    of the type is always 0
``tx_data[88:80]``       out        tied low: no north message has a field in bits 88:80
``tx_data[90]``          out        tied low: the response status is 0 or 1, so its upper bit
                                    is always 0
``rx_data[77:64]``       in         unread: in a south message these bits carry only the port
                                    and flags of a peer's learn event, which needs no local
                                    action, and configuration data ends at bit 63
``rx_data[90:80]``       in         unread: no south message has a field in bits 90:80
``scan_en``              in         held at 0 by the function mode, timed in the shift mode
                                    against its 4,000 ps budget
=======================  =========  ===========================================================

Synthesis removes the registers of the tied and unread bits, so these ports
connect to a tie cell or to nothing. Drive the unread inputs as you like and
leave the tied outputs unread or check them as constants.

Checking the views
------------------

Each view is read back as its user reads it, in sessions of its own, with::

   make handoff-check HANDOFF_SIGNOFF=SIGNOFF_FOLDER/report.json

The target reads the views in ``HANDOFF_DIR`` and the database in
``HANDOFF_FROM``, and writes only into ``HANDOFF_CHECK`` (by default the
``check`` folder of the output folder). ``HANDOFF_SIGNOFF`` is the
``report.json`` of a sign-off run on the same database, and the target
refuses one whose ``6_final.odb`` has another sha256. It reruns when the
content of a view, the database, the sign-off report, ``runs/signoff.csv`` or
a check script changes. ``summary.txt`` in ``HANDOFF_CHECK`` holds every
figure.

==================  ===============================================================
Check               What it does
==================  ===============================================================
abstract            reads the platform's technology LEF with ``duffel_mlag.lef``,
                    and checks the macro class, a shape on the outline for every
                    signal pin, an obstruction on every pin layer, both supply pins,
                    and the pin names and directions against the model and the
                    database
model               links a test top holding the block alone, written from the
                    abstract's pins, with the late and the early model of one
                    corner, and times every port against ``clk`` with a
                    propagated clock
model against       times the routed database with its SPEF at the same corner and
block               under the same constraints (every port delay 0, the loads of
                    ``duffel_mlag_func.sdc``, no uncertainty or derate), and compares
                    the setup and hold time of every input and the latest and
                    earliest clock-to-output time of every output
constraints         reads ``duffel_mlag.v``, the SPEF and each mode's SDC at each
                    corner in a session of its own, and compares the worst setup and
                    hold slacks to registers and to outputs with sign-off's, and the
                    worst of all with ``runs/signoff.csv``
arrivals            runs ``tests/physical`` again on the database and the SPEF and
                    compares its port-register arrivals with the delivered file
==================  ===============================================================

Each check is then run once on an edited copy of its view and must fail
there: the abstract without the pin of one output, the SS late model with
one input's arcs 20 ps later and the SS early model with another output's
arcs 20 ps later, the function SDC without its derates at FF, and the
arrivals file with one register 5 ps later and one row fewer.

The tolerances are these:

============================  ==========  ===========================================================
Comparison                    Tolerance   Reason
============================  ==========  ===========================================================
model against block,          1 ps        the models match to 0.01 ps, and 1 ps is an eighth of the
optimistic side                           hold uncertainty
model against block,          10 ps       a pessimistic model costs the top level margin but hides
pessimistic side                          no failure, and 10 ps is about a third of the setup
                                          uncertainty
worst slacks against          1.5 ps      sign-off counts the port budgets from the register nearest
sign-off                                  the mean arrival at each corner, the hand-off SDC from one
                                          register for all corners, which moved the worst slacks of
                                          run r13 by at most 1.03 ps
port-register arrivals        0.05 ps     both files print the same measurement to 0.1 ps
============================  ==========  ===========================================================

A check that cannot run fails, as does a missing sign-off figure.

The list of the views of a delivered run, with their sizes and checksums,
is kept in ``doc/handoff-manifest.txt``. It is written by::

   make handoff-list HANDOFF_RUN_NAME=r13

which requires the summary of a check of the same views.

Generated tables
----------------

The pin, window, scan chain and rail drop tables of these notes are generated
from one run, which each of them names. Remake all four, followed by a run of
every generator on a bad input, with::

   make handoff-tables HANDOFF_RUN_NAME=NAME HANDOFF_FROM=RESULTS \
     HANDOFF_PHYSICAL=CLOCK_REPORT HANDOFF_SIGNOFF=SIGNOFF_FOLDER/report.json

=======================  =======================  ==============================================================
File                     Target                   Input
=======================  =======================  ==============================================================
``doc/pins.rst``         ``handoff-pins``         ``6_final.odb`` in ``HANDOFF_FROM``
``doc/windows.rst``      ``handoff-windows``      ``port_register_arrivals.tsv`` in ``HANDOFF_PHYSICAL``, with the
                                                  edges checked against ``doc/pins.rst``
``doc/scan-chains.rst``  ``handoff-scan-chains``  ``scan_chains.tsv`` in ``HANDOFF_FROM``
``doc/power.rst``        ``handoff-power``        ``HANDOFF_SIGNOFF`` on ``6_final.odb`` in ``HANDOFF_FROM``, and
                                                  ``HANDOFF_BUMPS``
=======================  =======================  ==============================================================

``HANDOFF_FROM`` defaults to ``build/duffel_mlag/results``, ``HANDOFF_PHYSICAL``
to ``build/physical/run`` (written by ``make physical``), ``HANDOFF_SIGNOFF`` to
``build/duffel_mlag/signoff/report.json`` and ``HANDOFF_BUMPS`` to
``signoff/duffel_mlag.bumps.toml``. Make the pin table first when you run the
targets one by one, because the window table stops on a port whose edge
differs from it. The power table refuses a sign-off report of another
database. A generator stops with a message and writes nothing when an input
is missing, cut short or unreadable, and ``make handoff-tables-bad`` shows
that on the inputs in ``tests/cases`` and on a missing file.

Open points
-----------

The following behaviours are known and not yet changed:

* The output tables of the timing models follow the output driver's slope,
  so away from the loads of ``duffel_mlag_func.sdc`` they were up to 1.9 ps
  late in run r6 (six outputs at SS, no load to 30 fF). ``make handoff-check``
  compares them at the SDC's loads only. Their output transition tables are
  those of ``write_timing_model`` and are not compared with the block.
* While a walk runs, the update queue gets every second slot, and a link
  event that changes a mask costs a mirror read slot as well, so heavy
  configuration traffic backs up sooner during the 4,096 cycles after a
  handshake. Keep the replay timeout times the peer-loss count well above 256
  cycles (:doc:`interface`, Registers). The reset values are far above it.
