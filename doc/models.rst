Protocol models
===============

The message protocol and the update sequencer's pipeline were model-checked in
Murphi (rumur) before the RTL of the learn mirror, the receive decoder and the
sequencer was written. ``make model`` runs both models.

Message model
-------------

The message model is still running, and its findings follow here.

Sequencer pipeline model
------------------------

``models/sequencer.m`` follows the update sequencer and both lanes cycle by
cycle. One rule is one clock edge. It holds each lane from the descriptor
port register to the read edge, the slot request and its grant, the read
slot and write slot of a read-modify-write, the single write slot of a whole
write, both copies of the port table and the orphan map with the capture
registers, the epoch counter and the update queue. A ghost keeps the
committed tables, the number of writes and the queue order, and every read
and write of the pipeline is checked against it.

Cycles count from the cycle q in which ``desc_slot_req`` is high, as in the
interface specification, section Table updates. The model follows the lane
RTL as written.

=========  ===================================================================
Cycle      Event
=========  ===================================================================
q          ``desc_slot_req`` high
q+4        descriptor cycle that the ingress leaves empty
q+5        slot cycle: ``seq_slot`` high, ``seq_go`` taken from both lanes'
           stage-1 valid bits
edge q+6   drive registers of both lanes load the access when ``seq_go``
edge q+7   macros read or write, the epoch advances after a write, and the
           entry commits
edge q+8   lane 0 row register and every capture register take the read data
q+8        sequencer registers ``row_data`` and asserts ``seq_orphan_merge``
q+16       earliest next request (q+10 in the model)
=========  ===================================================================

What is checked
~~~~~~~~~~~~~~~

==============================================================  ==================================================
Property                                                        Check
==============================================================  ==================================================
both copies of the row and of the orphan words are equal        invariant, and at every read edge of a descriptor
a decision reads its row, orphan bits and epoch at one edge     at every read edge, the copy equals the ghost
                                                                state after exactly ``epoch`` writes
every entry commits exactly once and in queue order             commit ticket and flag at every write, row read
                                                                and retirement
each row field changes only by its owner's operation            old and new copy, field by field, at every write
a stale link event sets no up bit                               at every write of a link event of another version
a member write clears the up bit of each changed position       at every member write, with the version step
an orphan VLAN update changes that VLAN in every bank at once   at the write edge, both lanes, other VLAN kept
a conflicted slot never writes any copy                         slot flag taken from both stage-1 valid bits
nothing of one entry is in flight when the next starts          at every take of an entry
no read of data that is not there                               idle fields are undefined, and rumur stops on a
                                                                read of an undefined value
no deadlock, and the queue can always drain                     rumur's deadlock check, and a liveness property
                                                                in the drain run
==============================================================  ==================================================

Sizes and scaling
~~~~~~~~~~~~~~~~~

======================  =============================  ====================================================
Item                    Design                         Model
======================  =============================  ====================================================
slot request spacing    16 cycles                      10 cycles
update queue            8 entries                      2 entries, from the receive and the learn side
port table              256 rows of 64 bits per lane   1 row: 2 members of a 1-bit port, 2-bit up mask,
                                                       peer-live, dual-homed, 2-bit version
orphan map              8 banks of 256 x 128 per lane  2 banks per lane, one word of 2 VLANs with one
                                                       port bit each, one capture register per bank
epoch, commit order     8-bit epoch                    both modulo 2
whole-row write data    any row                        an empty row or a full one
======================  =============================  ====================================================

The last event of a slot is the row sample and the merge in cycle q+8, which
take effect at edge q+9. With a spacing of 10 the next request still comes
after every event of the previous slot, as it does with 16, so the scaled
model keeps the order of events and drops only idle cycles.

Descriptors are presented only in cycles q+3 to q+6 of each request, on
either lane or both, and read at edges q+6 to q+9. Writes happen only at
q+7, so a descriptor at any other cycle reads the same tables as one of
these, and the slot conflict and the replaced row register are both inside
this window. With ``MISBEHAVING_INGRESS`` set, the ingress may put a
descriptor into the granted cycle q+4.

Each entry starts from any contents of the memory it touches. When the
sequencer takes an entry, both copies and the ghost are filled alike, and the
memory that the entry does not touch is held empty. This covers every state
an entry can start from, because the sequencer holds one entry at a time and
the model checks at every take that nothing of the previous entry is in
flight. The data of an update is chosen when the sequencer first uses it, and
a link event's version either matches the row or not.

The queue takes one entry a cycle. When both sides offer, either may win, and
a side that loses or finds the queue full offers again later. The model
leaves out register-only operations, the failover mask and the hash register
(staged like a whole-row write and written at the same edge q+7), the
configuration responses and their reserved slots (a commit never waits for
them), the receive decoder, the learn mirror, the skid buffers, reset, and the
lane stages after the read edge. A second row is left out as well, because
one entry is handled at a time, and the only case it adds, a row register
holding another row's read, is already shown by the register's source flag.

Running the model
~~~~~~~~~~~~~~~~~

``make -C models -f sequencer.mk sequencer`` builds the verifiers with
``rumur --threads 2`` and ``cc -O2 -mcx16`` under ``build/models/sequencer``
and runs them twice. The drain property runs with one table value and one
update value of each kind, because rumur's liveness pass over the full state
space runs far past five minutes, and no transition of the sequencer depends
on a table value. The drain run therefore reaches every control state of the
full run.

=======  ======================  ===================  ===========  ======
Run      Values                  Properties           States       Time
=======  ======================  ===================  ===========  ======
safety   every value             all except drain     5,613,576    119 s
drain    one value of each kind  all                  12,268       2 s
=======  ======================  ===================  ===========  ======

The whole target takes about 2 minutes 15 seconds with compilation, on 2
threads. ``make -C models -f sequencer.mk sequencer-broken`` builds a copy in
which the slot goes ahead over a descriptor, and passes only if that copy
fails with "descriptor read displaced by a sequencer access", which it does
within a few seconds.

Findings
~~~~~~~~

Each finding below is a rule that the specification must state, with the
counterexample that rules out the other choice. The model holds the rule
given, and the constants named in the model reproduce the counterexamples.

Read data is taken in cycle q+8
  The lane 0 row register holds a sequencer read only in cycle q+8. A
  descriptor presented on lane 0 in q+5 reads at edge q+8 and replaces the
  register at edge q+9. If the sequencer takes ``row_data`` in q+9
  (``SAMPLE_AGE`` 9), it merges that descriptor's row, of another logical
  port, and writes it back. In q+7 the register does not yet hold the read.
  The sequencer must register ``row_data`` in cycle q+8 of a granted read
  slot, for every read-modify-write and for the row read response. The read
  slot reads the lane 0 copy of the port table. The orphan words are captured
  and written back in each lane's own capture registers.

  Test: for member, link, peer-live and row-read updates, present a lane 0
  descriptor of another logical port in q+5, and in a second run in every
  cycle from q+5 to q+9. Check the row after the commit and the response
  data.

The orphan merge follows the capture and precedes the write slot
  In q+7 the capture registers take the read data, which has priority over a
  merge, so a merge in q+7 is lost and the write slot writes the word back
  unchanged. A merge or load must come no later than the slot cycle q+5 of
  the write slot. A load in q+6 of the write slot lets the macro write the
  capture register as it was before the load. The sequencer asserts the merge
  once, in q+8 of the granted read slot, and the load in the slot cycle of
  every write-slot attempt. The capture registers then hold the merged words
  through any number of cancelled write slots.

  Test: give VLANs 32 to 47 distinct orphan bits with orphan-word writes,
  update VLAN 33 with an orphan VLAN write, and send peer-link frames of
  VLANs 32, 33 and 34 on both lanes in every cycle around the write slot.
  Decisions before the write's epoch show the old bits of VLAN 33, later ones
  the new bits, and VLANs 32 and 34 never change. Repeat with a descriptor in
  the granted write slot.

The epoch advances with the write
  The epoch counter advances at edge q+7 of a granted write slot. Advancing it
  at edge q+6 gives the same decisions, because no descriptor reads at edge
  q+7 when the slot goes ahead, and the model passes with either. At edge q+8
  (``EPOCH_AGE`` 7) a lane 1 descriptor presented in q+5 reads the new row
  with the old epoch.

  Test: present descriptors on both lanes in q+3 and q+5 around a write slot
  of the row they read. The first pair carries epoch e and the old row, the
  second e+1 and the new row.

One go for both lanes
  A descriptor on either lane in the granted slot cancels the access in both
  lanes. ``seq_go`` is computed once from both stage-1 valid bits and used by
  both lanes and by the sequencer's own state. If each lane used its own
  valid bit, a lane 1 descriptor in q+4 of a row write would let lane 0 write
  its copy at edge q+7 while lane 1 keeps the old row, and the copies differ
  until the row's next write. The interface specification, section Empty
  slots, says "a descriptor" and must say "a descriptor on either lane".

  Test: present a descriptor on lane 1 only in the granted write slot of a
  row update, then descriptors on both lanes for that row in every cycle until
  the retried slot. Both lanes show the old row and epoch until the retried
  write, and the new ones from the same edge.

A conflicted read slot is repeated before any write
  An entry whose read slot is conflicted keeps its place at the head. Nothing
  is captured or merged and the epoch is unchanged. The sequencer requests a
  new read slot at least 16 cycles after the conflicted request, and requests
  the write slot only after a granted read. If the sequencer treated a
  cancelled slot as granted, it would take ``row_data`` in q+8 without a read
  behind it, and after a cancelled write slot it would retire the entry with
  no copy written.

  Test: present a descriptor in the granted read slot of a member write and
  of an orphan VLAN write. Expect ``slot_error`` in that decision, error bit 0,
  the correct row or orphan bits after the update lands, and exactly one epoch
  step.

A conflicted write slot writes nothing and is retried unchanged
  A conflicted write slot writes no copy and leaves the epoch unchanged. The
  retry writes the same data, because ``seq_row_data`` and the capture
  registers hold and the merge is not repeated. If the access went ahead over
  a descriptor, the drive registers would take the sequencer's write at edge
  q+6 and the descriptor would lose its read at edge q+7. The make target
  ``sequencer-broken`` shows this case.

  Test: present descriptors in two granted write slots in a row, then honour
  the third. The write lands once, at the third slot.

An entry holds its queue place until it commits
  An entry commits at edge q+7 of its granted write slot, and a row read in
  q+8 when its response data is taken. It keeps its queue place until then,
  so the entry in hand counts against ``UPDATE_QUEUE_DEPTH``, and a place
  freed at an edge takes a new entry from the next cycle on. The sequencer
  takes the next entry only after the commit.

  Test: keep both sides offering during an update whose write slot is
  conflicted once. ``learn_ready`` and ``rx_ready`` fall when the entry in
  hand and the waiting entries reach the depth, and the tables change and
  responses return in queue order.

A stale link event must clear up bits
  The interface specification, section Table updates, says that a link event
  whose version does not match the row changes nothing. That rule is wrong,
  because it can leave a dead member up. Take logical port 5 with members A
  and B, both up, at version 1.

  #. A member write that replaces B by C enters the queue.
  #. Port A goes down, and the learn side sends a link event of version 1
     with member 0 down and member 1 up.
  #. The member write commits first. Member 1 changed, so its up bit is
     cleared, A stays up, and the version becomes 2.
  #. The link event finds version 2 and is dropped. A is dead but still the
     only member up, so every unicast frame of port 5 goes to A.

  The integration notes have the learn side send a fresh link event after
  each member-list write, so the fault lasts until software has seen the
  write's response and the learn side has acted, an unbounded time. The
  smallest fix is for a stale link event to clear up bits without setting any
  (``up := up & mask``), and still count as stale with error bit 5. In the
  example A is cleared at once, and C comes up with the fresh event. A
  position whose port changed is already cleared by the member write, so a
  stale event can only remove members. The model holds this rule
  (``STALE_LINK_CLEARS``) and checks that no link event leaves up a member
  whose unchanged port it reports down. With the present rule it fails on the
  case above. The fresh event must be sent only after the response of the
  member write has arrived, because an event of the new version that commits
  ahead of the write is stale as well.

  Test: queue the member write above, then in the next cycle the link event
  of the old version. After both commit, ``up`` is 00, error bit 5 and the
  stale counter have advanced, and no frame of port 5 resolves to member 0.

Updates drain only while the ingress honours slots
  The model shows that the queue can drain from every state. If the ingress
  fills every granted slot, no update ever lands, and each retry costs 16
  cycles. The specification must state that updates make progress only while
  the ingress honours slots, and that error bit 0 reports each conflict.

  Test: fill eight granted slots in a row, then honour the rest. Every queued
  update lands, in order, once the slots are honoured.
