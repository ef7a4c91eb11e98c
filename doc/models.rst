Protocol models
===============

The message protocol and the update sequencer's pipeline are model-checked in
Murphi (rumur). ``make model`` runs both models, and ``make -C models broken``
shows that each one fails on a broken rule. The sequencer model was finished
before the sequencer's RTL was written. The first runs of the message model
came before the learn mirror and the receive decoder were written, and its
last runs and this account after. Each of its findings was then checked
against the RTL, which already followed them, and written into the interface
specification. Link-state mirroring was added to both models before its RTL
was written, and its runs are described in their own sections.

Message model
-------------

``models/sync_link.m`` holds two blocks, side 0 and side 1, joined by one
link in each direction. Each link is an order-keeping queue of two messages
that can lose any message at any time and never duplicates or reorders one.
Each side has the learn mirror's transmit state (``next_seq``, ``base``,
``tx_ptr``), the receive state (``rx_next``, session waiting or up), the
pending acknowledge, negative acknowledge, restart and answer, and the quiet
time after reset. One rule is one step of one side or of a link: sending a
message, taking the message at the head of a link, a learn event, a replay
timeout, a restart timeout, the end of the quiet time, a peer-loss timeout, a
reset, or the loss of a message. Timeouts, resets and losses may happen at any
step. In a state, every message type is either handled or dropped by a named
rule, and any other message stops the model with an error.

A ghost names every beat by its age, the number of beats its sender has
numbered since, counted across resets. Each receiver keeps the age of the beat
it expects next, and each sender keeps, for every beat in its window, whether
the peer has taken it. From these the model checks that what is delivered and
acknowledged is the beat that was sent, not only a beat with the same number.

The same file also holds the receive decoder's framing, selected by the
constant ``FRAMING``. A source sends one-beat messages and two-beat
configuration messages onto a stream of two beats, may stop inside a
configuration message when it is reset, and the link drops whole messages.
The decoder can be reset at any time. Each beat carries a ghost message
number and a ghost flag for a second beat.

What is checked
~~~~~~~~~~~~~~~

==================================================  ==============================================
Property                                            Check
==================================================  ==============================================
a beat is taken in order, exactly once in a         at every taken beat, its age equals the age
session, and is the beat that was sent              the receiver expects
an acknowledged beat was really taken               at every base advance, for every freed beat
the window never exceeds its size                   invariant, with ``tx_ptr`` inside the window
the window is empty while a side waits              invariant
pointers agree once both sides are up and no        invariant: each ``rx_next`` lies in the
handshake is under way                              peer's window and names the beat the peer
                                                    holds under that number
every message is handled or dropped by a rule       ``error`` in every other case
a second beat is never decoded as a header          at every decoded start beat
a configuration message is never assembled from     at every decoded second beat
two messages
the model is not vacuous                            ``cover``: a full window, a negative
                                                    acknowledge, a stale number behind the window,
                                                    a piggybacked acknowledge of side 1, a quiet
                                                    time with old beats on the link, a second beat
                                                    dropped after reset, a cut configuration and
                                                    an assembled one. Rumur fails on a cover that
                                                    is never reached.
==================================================  ==============================================

Progress is shown by the invariant together with the rules' guards, not by a
liveness property. When both sides are up and no handshake is under way, the
invariant puts each ``rx_next`` inside the peer's window, so the replay
timeout, which is enabled while the window is not empty, sends the beat the
peer waits for. A waiting side sends a restart at each timeout once its quiet
time has ended, its peer answers with priority, and the echo matches because
``next_seq`` does not change while a side waits. No guard of these rules waits
for anything but space on a link, and taking a message always makes space.
Rumur's liveness pass was tried, but it proves about 1,000 states a second
against millions of states, and every state trivially reaches a working
session through a reset, so it was dropped.

Sizes and scaling
~~~~~~~~~~~~~~~~~

========================  ==================================  ==============================================
Item                      Design                              Model
========================  ==================================  ==============================================
sequence numbers          16 bits, ahead if 1 to 32767        modulo 8, ahead if 1 to 3
window                    256 beats                           2 beats
link                      peer-link MAC, any depth            2 messages each way, any message lost
learn events              any number                          any number on side 0, one beat in the whole
                                                              run on side 1
numbers after a reset     0                                   at the old base, or half the number space
                                                              away from it
timeouts                  replay timeout, peer-loss count     any step at which they are enabled
quiet time                4,096 cycles                        until nothing sent before the reset, and no
                                                              answer to it, is left
beat age                  none                                0 to 3, where 3 never matches
framing                   one- and two-beat messages          a stream of 2 beats, 3 message numbers
========================  ==================================  ==============================================

Sequence numbers are kept relative to the ``base`` of their stream, because
every rule of the protocol compares two numbers of one stream by their
difference. States that differ only by a common offset are then one state,
which removes up to a factor of 64 from the state count. A reset restarts the
numbers at 0, which can lie at any distance from the numbers still on the
link. The model tries two distances: the old base, where every stale number
looks current, and half the number space, where none does. With five of the
eight distances the run had not finished after eight minutes. A beat's age
cannot exceed the window at the moment a correct protocol takes it, so an age
of 3 marks a beat that must never be taken.

The model leaves out the beat payloads (a link beat and a learn beat are
handled alike here), the update queue and the receive side's stall (a stall
is a delay in taking the head message, which the model already allows), the
timer values, the counters and error bits, configuration messages on the
peer link, and the arbitration of the north stream beyond the orders stated
in the findings. Side 1 numbers a single beat, which is enough for its sync
beats to carry piggybacked acknowledgements but not for a full window of its
own. With the sides swapped, every case that needs a busy sender is covered
by side 0.

Running the model
~~~~~~~~~~~~~~~~~

``make -C models sync-link`` copies the model to ``build/models/sync_link``,
builds each verifier with ``rumur --threads 4`` and ``cc -O2 -mcx16``, and
runs the session model and then the framing model (``FRAMING`` set by
``sed``). A run passes only with exit status 0 and "No error found" in its
log. ``make -C models`` runs this target, the mirror run described below and
the sequencer's runs. The times are on 4 threads.

=============  =============================  ===========  ======
Run            Configuration                  States       Time
=============  =============================  ===========  ======
session        as in the model                5,685,802    114 s
framing        ``FRAMING`` true               651          0 s
=============  =============================  ===========  ======

``make model``, which also builds and runs the mirror run and the sequencer
model, took 8 minutes 34 seconds with compilation on 4 threads. Each run
stays within five minutes.

``make -C models sync-link-broken`` builds two broken copies and passes only
if each fails on a property of the model: one without the quiet time after
reset and one whose decoder takes the first beat after reset as a header.
``make -C models broken`` runs it with the sequencer's broken copy.
``make -C models sync-link-rules`` turns off each rule of the findings below
in turn. Every copy fails, which shows that each rule is needed. The whole
target took 3 minutes 26 seconds on 4 threads.

======================================  ==========================================  ==========  ======
Copy                                    Failure                                     States      Time
======================================  ==========================================  ==========  ======
``QUIET_AFTER_RESET`` false             pointers agree once both are up             18,210      0 s
``ANSWER_BASE_AT_SEND`` false           pointers agree once both are up             39,399      0 s
``ACK_ONLY_WHEN_UP`` false              pointers agree once both are up             170,671     2 s
``ANSWER_BEFORE_ACK`` false             pointers agree once both are up             7,335,234   145 s
``RESTART_ONLY_WHILE_WAITING`` false    acknowledged beat was never accepted        184,786     2 s
``SKIP_TO_START`` false                 second beat decoded as a header             121         0 s
``BEAT_LOSS`` true                      configuration assembled from two messages   168         0 s
======================================  ==========================================  ==========  ======

The counts of a failing run depend on how the two threads share the work,
so they vary between runs, and so can the property that fails first. Without
``RESTART_ONLY_WHILE_WAITING`` a run on 2 threads stopped on "pointers agree
once both are up" instead.

Findings
~~~~~~~~

Each finding gives the rule that the specification must state and the
testbench case that covers it. Numbers in the traces are real sequence
numbers, not the model's relative ones.

Stale answers after a reset
  The first handshake, in which a block sends its restart at once after
  reset, is wrong. Every restart after a reset carries 0, and its echo cannot
  tell a new session from an old one. The model found this trace.

  #. Side 0 sends restart(0), repeats it at a timeout, and side 1 answers
     both. Two answers with echo 0 travel to side 0.
  #. Side 0 takes the first answer and is up. It numbers beat 0 and sends it.
     Side 1 takes beat 0 and sends acknowledge(1) behind the second answer.
  #. Side 0 is reset. Its numbers start at 0 again.
  #. The second answer arrives. Its echo 0 equals the new ``next_seq``, so
     side 0 is up, though side 1 has never seen its new restart.
  #. Side 0 numbers a new beat 0. The old acknowledge(1) frees it, and side 1
     never receives it.

  A restart number that counts restarts and is cleared by reset was tried in
  the model and fails as well. A side whose first restart after one reset is
  answered by a stale answer leaves its own answer on the link, and the next
  reset takes that one. Because a reset clears every register, only a bound
  on the link's delay can tell the answers apart. The rule, which the
  interface specification already holds, is that after reset the block stays
  quiet for one replay timeout at the reset value, drops every answer
  meanwhile, and only then sends its first restart.

  The quiet time must outlast a round trip, not a single beat. A restart sent
  just before the reset reaches the peer, the peer answers it, and the answer
  comes back, so the model ends the quiet time only when no beat from before
  the reset and no answer to such a restart is left. The integration notes,
  section Peer-link MAC, ask only that every beat is delivered or lost within
  4,096 cycles. They must ask that the path's delay in each direction,
  added to the peer's delay in answering, stays under 4,096 cycles, for
  example each direction under 2,000 cycles.

  Test: bring the session up with the bench's peer and send learn events.
  Make the peer answer a restart twice, hold the second answer and an
  acknowledge behind it, and reset the block. Deliver both within 4,096
  cycles of the reset. The block must send its first restart no earlier than
  4,096 cycles after reset, stay waiting until the peer answers that restart,
  and replay its new beat 0 until the peer acknowledges it.

The answer carries the base at the time it is sent
  If the base is latched when the restart arrives, a side can send an answer
  that is older than a restart it has sent since.

  #. Side 1 is up with base 0 and owes side 0 an answer.
  #. Side 1 numbers beat 0, then its peer-loss timeout ends the session.
     Its base becomes 1, and it sends restart(1).
  #. The owed answer goes out behind restart(1) and still carries base 0.
  #. Side 0 takes restart(1) and then the answer, so ``rx_next`` is 0 and it
     is up. Side 1 sends from 1, side 0 waits for 0, and its negative
     acknowledge(0) is outside side 1's window and ignored, until the next
     peer loss.

  Rule: a restart answer carries ``base`` as it is in the cycle the answer is
  sent.

  Test: set the replay timeout to 16 and the peer-loss count to 1. Hold
  ``tx_ready`` low, send the block a restart and a learn event, and let the
  peer-loss timeout expire before ``tx_ready`` rises. The answer must carry
  the base shown in the sync register when it leaves, which is also the
  number of the block's own restart, and it leaves ahead of that restart,
  as an owed answer goes before every other control beat.

No acknowledgement while waiting
  An acknowledge sent after the session has ended can move the peer's base
  past the answer it has already sent.

  #. Both sides are up. Side 1 has taken beat 0 of side 0 and owes
     acknowledge(1), and has numbered a beat of its own.
  #. Side 1's peer-loss timeout ends its session. It sends restart(1) and
     then the owed acknowledge(1).
  #. Side 0 answers restart(1) with base 0, then takes acknowledge(1) and
     moves its base to 1.
  #. Side 1 takes the answer, so its ``rx_next`` is 0, while side 0 sends
     from 1. The negative acknowledge(0) is outside side 0's window and
     ignored, until the next peer loss.

  Rule: stand-alone acknowledges and negative acknowledges are sent only
  while the session is up. One that is due when the session ends is dropped.

  Test: with the timers of the previous test, hold ``tx_ready`` low after the
  block takes a sync beat, let the session end on peer loss, and release
  ``tx_ready``. The block sends its restart and no acknowledge until it has
  the peer's answer.

The answer goes before acknowledges
  An answer that waits behind acknowledges can arrive after the sequence
  numbers have wrapped.

  #. Side 0 repeats its restart, so side 1 owes a second answer after side 0
     is already up.
  #. Side 1 keeps sending acknowledges ahead of that answer while side 0
     numbers and side 1 takes 8 beats, a full turn of the model's numbers.
  #. Side 0's peer-loss timeout ends its session with ``next_seq`` equal to
     the old echo.
  #. The late answer arrives and side 0 is up, but side 1 has not taken its
     restart, and its ``rx_next`` is 6 while side 0 sends from 0.

  In the design this needs 65,536 beats while one answer waits, far beyond any
  delay of the north stream in normal operation, but the rule costs nothing.
  Rule: among the stand-alone control beats, a due answer is sent before any
  acknowledge or negative acknowledge. Sync beats already wait for it.

  Test: send the block a sync beat and a restart in consecutive cycles with
  ``tx_ready`` low, then raise it. The answer must leave before the
  acknowledge.

Handshake details
  The model needs these choices, and the specification must state them.

  * A restart is sent only while the side waits. One that is due when the
    answer arrives is not sent. Otherwise the peer takes the restart's
    number as its ``rx_next``, skips the beats numbered before it that it
    has not received, and acknowledges them. The model fails this way when
    a restart may be sent while up (``RESTART_ONLY_WHILE_WAITING``).
  * An answer that arrives while the side is up, during its quiet time, or
    with an echo other than its ``next_seq`` is dropped. Duplicate answers
    are normal on a lossy link, because every restart is answered.
  * One answer is owed at a time. A restart that arrives while an answer is
    due replaces it, and the answer echoes the newest restart.
  * A restart sets ``rx_next`` but makes no acknowledge due.
  * A negative acknowledge carries ``rx_next`` as it is when the beat is sent,
    and it clears a due acknowledge, because its field acknowledges the same
    beats.
  * While waiting, sync, acknowledge and negative-acknowledge beats are
    dropped, as are negative acknowledges outside the window while up.
  * After a peer loss the restart is sent at once. The model passes with this
    choice, because the numbers do not restart. The interface specification
    says the block waits "as after reset", and must say whether that includes
    the quiet time. A quiet time after peer loss only delays the handshake and
    was not checked.
  * A receive side that finds the update queue full stalls and drops
    nothing. The peer may replay meanwhile, and the duplicates it sends are
    acknowledged and dropped.

  Test: cover each choice with a directed case. Two back-to-back restarts
  with ``tx_ready`` low give one answer with the second echo. A restart that
  is due when the peer's answer arrives is never sent. Link beats sent while
  the queue is full are all taken, in order, once the queue drains.

Whole messages on the south stream
  A decoder reset between the two beats of a configuration message drops the
  second beat, and a start beat where a second beat was due ends the cut
  message, as the interface specification states. The model holds both, and
  a copy that takes the first beat after reset as a header decodes a second
  beat as a header after a few steps. The framing is only safe if the link
  drops whole messages. With single beats lost (``BEAT_LOSS``), the decoder
  takes the header of one configuration message and the data of the next.

  #. The source sends header 1, data 1, header 2, data 2.
  #. The link loses data 1 and header 2.
  #. The decoder assembles header 1 with data 2 and applies it.

  Rule: after reset the decoder drops beats up to the first start beat without
  setting an error bit, and the south stream delivers or drops every message
  whole. The integration notes, section Peer-link MAC, say that the MAC may
  lose beats, and must say that it loses only whole messages.

  Test: reset the block between the two beats of a configuration write, and
  check that the second beat is dropped without an error bit and that the next
  message is decoded. Send a start beat where a second beat is due, and check
  error bit 1 and the decoded new message. Send a second beat outside a
  message, and check error bit 2.

Link-state mirroring in the message model
-----------------------------------------

With the constant ``MIRROR`` set, ``models/sync_link.m`` also holds the
link-state walk of side 0 and the peer-live view that side 1 keeps of it.
Side 0 has ``ROWS`` rows, each with a local member-up mask and a pending bit,
and side 1 has a peer-live bit for each of them. The mask is a single bit,
true when the up mask is not 0, because the peer keeps nothing of a beat but
``peer_live = mask != 0``. The rows and the peer-live bits are port-table
contents, so a reset keeps them.

The walk is split into steps that are rules of their own, so each of them
can be delayed without bound:

* A local write lands and changes the row's mask. A link update may set the
  mask either way, a member-list write may only clear it, and a whole-row
  write may also leave it as it was. Each sets the row's pending bit.
* The pick. While the session is up, the window has a free entry and no read
  is outstanding, it takes any row whose bit is set, reserves entry
  ``next_seq`` unfilled, advances ``next_seq`` and makes the read
  outstanding.
* The read writes the row's current mask into the reserved entry and clears
  the row's bit.
* The north stream sends entry ``tx_ptr`` only once it is filled.
* Side 1 takes a link beat in sequence into an update queue of one entry, and
  a later step applies it as a peer-live write. While the queue is full, the
  receive side stalls on a link beat, as the interface specification states.

A handshake that brings the session up, and a restart received in any state,
set every pending bit. A reset clears the pending bits, the outstanding read
and the update queue. A peer-loss timeout discards the window with its
reserved entry and drops the outstanding read, which leaves the row's bit
set. Learn events on side 0 take window entries in between, any number of
times. A delayed read stands for a cancelled read slot or a slot stream held
by updates, and a delayed send for a north stream held by ``tx_ready``.

A ghost bit per row records whether a local write, a session start or a
restart has marked the row since its last read.

What is checked
~~~~~~~~~~~~~~~

==================================================  ==============================================
Property                                            Check
==================================================  ==============================================
the peer's view converges                           invariant: when both sides are up with no
                                                    handshake under way, side 0 has no bit set,
                                                    no read outstanding and an empty window, and
                                                    both update queues are empty, side 1's
                                                    peer-live bit of every row equals side 0's
                                                    mask
the north stream never waits for nothing            invariant: every unfilled entry in the window
                                                    is the one that the outstanding read fills
an unfilled entry is never sent                     at every link beat taken by side 1
the walk sends a row only when it has news          at every pick, the row's ghost bit is set
every message is handled or dropped by a rule       ``error`` in every other case, as in the
                                                    session run
no deadlock                                         rumur's deadlock check, together with the two
                                                    invariants above
the session rules still hold                        every property of the session run
the model is not vacuous                            ``cover``: the north stream waiting for a
                                                    read, a full window with a row pending, a row
                                                    written between its read and its send, a
                                                    receive side stalled on a full queue, rows
                                                    converged with a live row, a restart received
                                                    during a walk, a read dropped when the session
                                                    ends, side 0 reset during a read, and a
                                                    queued peer-live update lost in a reset
==================================================  ==============================================

The convergence invariant is the safety half of "the peer learns every
row". Its progress half follows from the guards, as for the session: while
a bit is set and the session is up, either the window has room and the pick
is enabled, or an entry waits for its acknowledgement, which comes by the
session's own progress argument above, or else the session ends and the
next one marks every row. An unfilled entry always has its read
outstanding, and the read rule has no guard but that.

Sizes and scaling
~~~~~~~~~~~~~~~~~

The mirror run keeps the session run's sizes except where the table says
otherwise. It does not finish within five minutes on the session run's link
of two messages (a run with one row, on one thread, had not finished after
200 s), so it is cut down as follows.

========================  ==================================  ==============================================
Item                      Design                              Mirror run
========================  ==================================  ==============================================
rows                      256                                 2, symmetric (scalarset)
member-up mask            8 bits                              1 bit, the peer's ``peer_live``
walking sides             both                                side 0 (both in one broken copy)
peer-live updates         ``UPDATE_QUEUE_DEPTH`` entries,     1 entry
                          shared with other updates
pick order                round-robin                         any set bit
link                      peer-link MAC, any depth            1 message each way, any message lost
numbers after a reset     0                                   half the number space from the old base
sync beats of side 1      any number                          none (acknowledges only)
learn events of side 0    any number                          any number
========================  ==================================  ==============================================

Taking any set bit covers the round-robin order and every other one, so
the result holds for any pick order. Round-robin only keeps a row that is
marked again and again from holding back the others. The run relies on the
session run for the rules of the session itself. The link of two messages
and the reset that makes stale numbers look current are what those rules
guard against, and they do not change what a beat carries. Mirroring in
both directions doubles every piece of mirror state. A run of the correct
rules with both sides walking, one row and no learn events had not finished
after 290 s and 7.6 million states on two threads, so it is not part of
``make model``. The directions share nothing but the link and the
acknowledgements, so one walking side covers the rules of each.

Running the model
~~~~~~~~~~~~~~~~~

``make -C models sync-mirror`` builds the mirror copy (``MIRROR`` true and
the four settings of the table above, set by ``sed``) and runs it.
``make -C models sync-mirror-broken`` builds one copy for each mirroring
rule with that rule turned off, and passes only if each copy fails on the
property named below. ``make -C models broken`` runs it too.

=============  ==========================================  ===========  ======
Run            Configuration                               States       Time
=============  ==========================================  ===========  ======
mirror         ``MIRROR`` true, sizes of the table above   5,368,254    150 s
=============  ==========================================  ===========  ======

======================================  ==========================================  ==========  ======
Copy                                    Failure                                     States      Time
======================================  ==========================================  ==========  ======
``SESSION_UP_MARKS`` false              mirrored rows converge                      8,141       1 s
``RESTART_MARKS`` false                 mirrored rows converge                      994,335     19 s
``MEMBER_WRITE_MARKS`` false            mirrored rows converge                      449,738     10 s
``RESERVE_AT_PICK`` false               mirrored rows converge                      388,780     8 s
``SEND_WAITS_FOR_FILL`` false           unfilled entry sent                         5,059       0 s
``CLEAR_AT_READ`` false                 row picked with nothing new to send         3,258       0 s
``PEER_WRITE_UNMARKED`` false,          row picked with nothing new to send         861,707     19 s
``WALKERS`` 2
======================================  ==========================================  ==========  ======

The clear at the pick costs only a redundant beat. A run of that copy with
the check at the pick removed passed the convergence invariant over
8,327,422 states in 242 s.

Findings
~~~~~~~~

The specification passes every check of the mirror run, and each rule of
it that a broken copy turns off is needed. The findings give the
counterexample of each rule and the choices that the model had to make.

Every row is marked when a restart arrives
  Without this rule the peer can keep a stale peer-live bit after its reset.

  #. Side 0 sends rows 0 and 1. Side 1 applies row 0, takes row 1 into its
     update queue and acknowledges both.
  #. Side 1 is reset before row 1's peer-live write lands, so the queued
     update is lost, and the table keeps the old bit.
  #. Side 1's restart reaches side 0, which answers and stays up. Side 0 has
     nothing pending and never sends row 1 again.

  Marking on a restart that arrives while waiting is not needed, because
  the session start that follows marks every row anyway. It costs nothing,
  and the model keeps it.

  Test: with the session up and a row mirrored and acknowledged, the bench
  peer sends a restart. The block answers before any sync beat and then
  walks all 256 rows, the mirrored one included.

Every row is marked when the session comes up
  A reset clears the pending bits and keeps the table, so a change whose
  beat had not left before the reset is lost.

  #. A link update of row 0 lands and sets its bit.
  #. Side 0 is reset before the walk reaches row 0.
  #. The new session comes up with no bit set, and side 1 keeps the old
     peer-live bit.

  A peer-loss timeout loses changes in the same way, because the beats
  discarded with the window cleared their bits at the read.

  Test: hold ``tx_ready`` low, let a link update land, and reset the block
  before its beat leaves. After the new handshake the block walks all 256
  rows with the new mask. Repeat with a peer-loss timeout instead of the
  reset.

A member-list write that changes the up mask marks the row
  A member-list write that clears the only up bit of a mirrored row, with
  no bit set, leaves peer-live 1 at the peer for a row that drops its
  traffic. The model finds this as soon as the rule is turned off.

  Test: mirror a row with one member up, then write its member list so that
  this member's port changes. A beat of the row with mask 0 follows. A
  member-list write that changes only a member that is already down sends
  no beat.

The window entry is reserved at the pick
  If the pick only checks for a free entry and the read takes it, a learn
  event can take the last entry in between.

  #. The window has one free entry, and side 0 picks row 0.
  #. A learn event takes that entry.
  #. The read finds the window full. The broken copy drops the row, and its
     bit is already clear, so side 1 never learns row 0's mask.

  Test: fill the window to 255 entries with the peer silent, send a link
  event, and offer a learn event in every cycle after it. The row takes the
  last entry, ``learn_ready`` stays low, and the row's beat leaves once it is
  filled.

The north stream waits for an unfilled entry
  Sync beats stop at ``tx_ptr`` while its entry is unfilled. Sending the
  entry before the read puts a beat with no mask on the link. The second
  invariant shows that the read that fills the entry is always outstanding,
  so the wait ends at the next honoured slot.

  Test: let a link update land and put descriptors into the granted slots
  after it, so that the mirror read is cancelled several times, while a
  peer beat makes an acknowledge due. The acknowledge leaves, no sync beat
  does, and the row's beat leaves once a slot is honoured.

A peer-live write sets no bit
  With both sides walking, a peer-live write that marks its row sends the
  row back, the peer marks it again, and the two sides echo each other's
  beats forever. The broken copy runs with both sides walking and fails at
  the pick of a row that nothing new has marked.

  Test: with both directions quiet, the bench peer sends a link beat. The
  peer-live update commits, and the block sends no link beat for the next
  10,000 cycles.

The bit is cleared at the read
  Clearing the bit at the pick is safe for the peer, but a write that lands
  between the pick and the read then leaves its bit set, though the read
  already carries its mask, and the row is sent twice.

  Test: let a second link update of a row land between the row's pick and
  its mirror read, by putting descriptors into the mirror read slots around
  the update's slots. Exactly one beat of the row leaves, with the second
  mask.

Choices of the model
  The model needs these choices, and the specification holds each of them.

  * A read that is outstanding when a restart arrives still fills its entry
    and clears the row's bit, though the restart set that bit after the
    pick. The read comes after the restart, so it takes the row as it is
    then, and the entry is sent again from ``base`` after the answer.
  * A bit set in the same cycle as the read clears it stays set. The model
    passes either way, because the read of that cycle takes the current
    row.
  * A received link beat is acknowledged when it enters the update queue,
    not when its peer-live write lands. A reset between the two loses the
    update, and the restart rule above recovers it.

  Test: send the block a restart while a mirror read is outstanding (its
  slot cancelled by a descriptor). The answer leaves first, then the window
  from ``base`` with the filled entry in its place, then a walk of all rows.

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
``rumur --threads 4`` and ``cc -O2 -mcx16`` under ``build/models/sequencer``
and runs the two mirror runs (below) and then these two. The drain property runs with one table value and one
update value of each kind, because rumur's liveness pass over the full state
space runs far past five minutes, and no transition of the sequencer depends
on a table value. The drain run therefore reaches every control state of the
full run.

=======  ======================  ===================  ===========  ======
Run      Values                  Properties           States       Time
=======  ======================  ===================  ===========  ======
safety   every value             all except drain     5,613,576    68 s
drain    one value of each kind  all                  12,268       2 s
=======  ======================  ===================  ===========  ======

The whole target, with the mirror runs, took 3 minutes 54 seconds with
compilation.
``make -C models -f sequencer.mk sequencer-broken`` builds a copy in which
the slot goes ahead over a descriptor, and passes only if that copy fails
with "descriptor read displaced by a sequencer access" or "conflicted slot
writes a copy", the two checks of that fault. It fails within a second, and
which check fires first depends on how the threads share the work.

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

Mirror reads
~~~~~~~~~~~~

With ``MIRROR_READS`` set, the sequencer model also holds the row's pending
bit and the mirror's read of it in a read-only slot of its own. The mirror
may pick the row in any cycle in which its bit is set and no read is
outstanding, which stands for every delay that a full window can cause. The
outstanding read and the entry in hand share the request stream. When both
wait at a request, the request goes to the one that did not have the last
one, whether that slot was granted or cancelled.

A mirror slot drives a read of the port table in both lanes. At edge q+7 the
lane 0 copy is read, and in cycle q+8 the sequencer takes the row register
into the reserved window entry and clears the bit. A ghost keeps the up mask
of that entry, which is the mask that the peer ends up with. A cancelled
mirror slot reads nothing, clears nothing and is requested again. A
port-table write sets the bit at its write edge q+7 when it changes the up
mask, and a whole-row write always sets it. A peer-live write never does.

In this mode the tables keep their contents from entry to entry, so the row
that the mirror reads is the row that the earlier entries left. The orphan
operations and the row read are left out, because they neither change the
up mask nor share a slot with anything else. List versions are modulo 2,
which still gives a matching and a stale link event. Descriptors come only
in the granted cycle q+4, where they cancel the slot. The reads of
descriptors around a write are the safety run's subject, and a mirror slot
writes nothing.

==============================================================  ==================================================
Property                                                        Check
==============================================================  ==================================================
the mirrored mask equals the row once the mirror is idle        invariant: with the bit clear and no read
                                                                outstanding, the mask of the last filled entry
                                                                equals the lane 0 row's up mask
the mirrored mask eventually equals the row                     liveness in the mirror drain run: a state with
                                                                the bit clear and no read outstanding is always
                                                                reachable
a mirror read takes the committed row                           at cycle q+8 of every granted mirror slot
the row register still holds the mirror read at q+8             at the same cycle
an update is not disturbed by a mirror read between its slots   every check of the safety run
the case that matters is reached                                ``cover``: a mirror read slot between the read
                                                                slot and the write slot of an update
==============================================================  ==================================================

``make -C models -f sequencer.mk sequencer-mirror`` runs the mirror copy and
the mirror drain copy, which also has one queue entry and the liveness
property. ``make -C models -f sequencer.mk sequencer`` runs them after the
two runs above. ``sequencer-mirror-broken`` builds two broken copies, and
``sequencer-broken`` runs it too.

============  ========================================  ===========  ======
Run           Configuration                             States       Time
============  ========================================  ===========  ======
mirror        ``MIRROR_READS`` true, queue of 2         4,044,672    37 s
mirror drain  queue of 1, liveness ``mirror settles``   1,374,336    79 s
============  ========================================  ===========  ======

===================================  ==================================================  ========  ======
Copy                                 Failure                                             States    Time
===================================  ==================================================  ========  ======
``SET_AT_WRITE`` false               mirror holds the up mask of the row when idle       3,244     0 s
``MIRROR_DATA_APART`` false          written row differs from the update                 14,862    0 s
===================================  ==================================================  ========  ======

The bit is set when the write lands
  If a port-table write marks its row when the sequencer takes its entry,
  a mirror read between its read slot and its write slot clears the bit
  before the change is in the row.

  #. A link event of the row with a new up mask is taken, and the row is
     marked.
  #. Its read slot goes ahead, the mirror picks the row, and the request
     after the read slot goes to the mirror, since the owners take turns.
  #. The mirror read takes the old mask and clears the bit.
  #. The write slot lands the new mask with no bit set, and the peer keeps
     the old mask.

  With the bit set at the write edge, the write after the mirror read marks
  the row again, and a second read takes the new mask. The sequencer must
  set the bit at edge q+7 of a granted write slot, in the same cycle as the
  write, and never at the take or at the read slot.

  Test: let a link update of row 16 land and be mirrored. Send two more link
  events of row 16 (0x03, then 0x00) in consecutive cycles, and put a
  descriptor into the granted cycle of the first mirror slot after the
  first of them lands, so that the next mirror slot falls between the read
  slot and the write slot of the second. Expect a beat of row 16 with 0x03
  and then one with 0x00, and the row reads back with up 0x00.

The mirror read leaves the update's row alone
  If the mirror read's data are taken into the ``row_data`` register that
  holds an update's merged row between its two slots, the write slot writes
  the row as the mirror read it, and the update is lost. The mirror read's
  data must go to the window entry only.

  Test: the case above also checks that the second update lands. Row 16
  reads back with up 0x00, and decisions of row 16 from that write's epoch
  on see no live member.

A write and a mirror read never share an edge
  Each takes a slot of its own, and slots are at least 16 cycles apart, so
  a write edge q+7 never falls in the cycle q+8 in which a mirror read
  clears the bit. The rule that a set wins over a clear in the same cycle
  holds in the model, but only the session start and a received restart can
  meet a clear in one cycle, as in the message model.

Turns between the update and the mirror
  The model gives a request to the owner that did not have the last one,
  whether that slot was granted or cancelled. :doc:`interface` says that a
  cancelled slot does not pass the turn, and the RTL does so, so the model
  differs from both at a cancelled slot. No check of the model depends on
  it. The time of the pick is free in the model, so the result holds for
  any delay of the pick.
