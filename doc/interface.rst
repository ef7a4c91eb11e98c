Duffel-MLAG interface
=====================

Duffel-MLAG sits beside the ingress pipeline and returns one forwarding
decision for each descriptor of its two lanes. It keeps the logical-port
tables, the VLAN orphan maps and the failover mask of this chassis, and keeps
the peer chassis in step over the peer-link stream. This document gives what
you see at the ports, bit by bit, with the outcome wherever two requests meet
on one address or resource. It is the reference for the testbench and its
reference model.

Cycle numbers below count rising edges of ``clk``. "Cycle c" is the clock
period that starts at edge c. An input "presented in cycle c" is sampled by
its port register at edge c+1. An output "in cycle c" was loaded into its port
register at edge c.

Clock and reset
---------------

There is one clock, ``clk``, at 1.06 GHz (0.943 ns), and no other clock
domain. ``rst_n`` is synchronous and active low. It passes through a port
register like every other input.

If ``rst_n`` is low at the pins in cycles a to b, every register with a reset
holds its reset value in cycles a+2 to b+2. While it does, ``dec0_valid``,
``dec1_valid``, ``desc_slot_req``, ``learn_ready``, ``link_ready``,
``rx_ready`` and ``tx_valid`` are low. Transfers taken in cycles a and a+1 and
descriptors presented in cycles a-4 to b+1 are lost, so no decision comes in
cycles a+2 to b+7.
A descriptor presented in cycle b+2, the first cycle after ``rst_n`` is
sampled high, is decided normally. ``learn_ready``, ``link_ready`` and
``rx_ready`` can rise in cycle b+3, and ``tx_valid`` as soon as a message is
ready.

A reset clears every state machine, pointer, queue and register except the
pass-through and the SRAM contents. Pending table updates and unacknowledged
sync beats are lost, every mirror-pending bit is cleared, and the learn
mirror starts a new sequence at 0. The
configuration registers take the reset values given in `Registers`_.

Ports
-----

Budgets are in ps, counted from the mean clock arrival over all registers.
Every port is registered at its edge with no logic in between. The one
exception is ``tx_ready``, which drives the hold enable of the ``tx`` port
register.

============  =============================  ====  =====  ======  ==========================================
Edge          Port                           Dir   Width  Budget  Function
============  =============================  ====  =====  ======  ==========================================
west          ``desc0_valid``                in    1      424     lane 0 descriptor valid, no backpressure
west          ``desc0_header``               in    96     424     lane 0 header
west          ``desc0_key``                  in    320    424     lane 0 flow key
west          ``desc1_valid``                in    1      424     lane 1 descriptor valid
west          ``desc1_header``               in    96     424     lane 1 header
west          ``desc1_key``                  in    320    424     lane 1 flow key
west          ``desc_slot_req``              out   1      424     empty-slot request to the ingress pipeline
west          ``learn_valid``                in    1      377     learn event valid
west          ``learn_event``                in    80     377     learn event
west          ``learn_ready``                out   1      377     learn input ready
west          ``link_valid``                 in    1      377     local link event valid
west          ``link_event``                 in    20     377     local link event
west          ``link_ready``                 out   1      377     link input ready
east          ``dec0_valid``                 out   1      472     lane 0 decision valid
east          ``dec0_data``                  out   112    472     lane 0 decision
east          ``dec1_valid``                 out   1      472     lane 1 decision valid
east          ``dec1_data``                  out   112    472     lane 1 decision
north         ``pass_in``                    in    576    519     buffer-manager bus in
north         ``tx_valid``                   out   1      424     beat to the peer-link MAC valid
north         ``tx_data``                    out   128    424     beat to the peer-link MAC
north         ``tx_ready``                   in    1      424     peer-link MAC ready
south         ``pass_out``                   out   576    330     buffer-manager bus out
south         ``rx_valid``                   in    1      424     beat from the south stream valid
south         ``rx_data``                    in    128    424     beat from the south stream
south         ``rx_ready``                   out   1      424     receive input ready
south         ``clk``                        in    1      --      core clock, middle of the edge
south         ``rst_n``                      in    1      424     synchronous reset, active low
south         ``scan_en``                    in    1      4000    scan shift enable (0 in function)
south         ``scan_in``                    in    8      4000    scan chain inputs
south         ``scan_out``                   out   8      4000    scan chain outputs
============  =============================  ====  =====  ======  ==========================================

Scan budgets are 40% of the 10 ns shift period. In function, ``scan_en`` is
held at 0 and the scan ports take the south edge's 424 ps.

Handshakes
~~~~~~~~~~

``learn``, ``link`` and ``rx`` are valid/ready inputs. A beat is transferred in a cycle
in which both valid and ready are high. Ready is registered, and it is high
only while the two-entry buffer behind the port register is empty, so a beat
transferred in either of the two cycles before ready falls is kept. Data is
read only in a transfer cycle.

``tx`` is a valid/ready output. A beat is transferred in a cycle in which
``tx_valid`` and ``tx_ready`` are both high. While ``tx_valid`` is high and
``tx_ready`` is low, ``tx_valid`` and ``tx_data`` hold.

``desc0`` and ``desc1`` have no backpressure. Each lane takes one descriptor a
cycle.

``dec0_data``, ``dec1_data`` and ``tx_data`` are defined only in cycles in
which their valid bit is high.

Pass-through
~~~~~~~~~~~~

``pass_out`` in cycle c+2 equals ``pass_in`` in cycle c, bit for bit. The bus
has two register stages, no reset and no logic, and runs through reset.

Descriptors and decisions
-------------------------

A descriptor presented on lane n in cycle c gives exactly one decision on the
same lane in cycle c+6. Lanes are independent, and each keeps its order.

Header
~~~~~~

=========  ========  ===============================================
Bits       Field     Meaning
=========  ========  ===============================================
7:0        lport     destination logical port (row of the port table)
19:8       vlan      VLAN
25:20      ingress   ingress port
26         peer      the frame arrived on the peer link
27         flood     the frame is flooded over ``candidates``
91:28      mask      candidate port mask, bit i for port i
95:92      tag       descriptor tag
=========  ========  ===============================================

The 320-bit key is hashed and not otherwise interpreted.

Decision
~~~~~~~~

=========  ============  ====================================================
Bits       Field         Meaning
=========  ============  ====================================================
1:0        kind          0 drop, 1 unicast, 2 flood (3 is never sent)
7:2        port          resolved port for unicast, else 0
71:8       mask          filtered candidate mask
87:72      hash_b        CRC-16 of the key
95:88      epoch         table epoch at the read edge
99:96      tag           header tag
105:100    ingress       header ingress port
106        peer          header peer flag
107        to_peer       unicast resolved to the peer link
110:108    member        member position chosen, 0 unless a local member
111        slot_error    the descriptor arrived in a granted empty slot
=========  ============  ====================================================

Hashes
~~~~~~

Both hashes are CRCs over the 320 key bits, most significant bit first
(``key[319]`` down to ``key[0]``), with no reflection and no final XOR. Each
step is: ``f = crc[msb] ^ bit``, ``crc = crc << 1``, and ``crc ^= poly`` when
``f`` is 1. The initial value is the chassis seed.

========  =======  ============  ==========================
Hash      Width    Polynomial    Initial value
========  =======  ============  ==========================
hash_a    32       0x04C11DB7    ``seed_a`` (hash register)
hash_b    16       0x1021        ``seed_b`` (hash register)
========  =======  ============  ==========================

Hash A picks the member, and hash B is returned in the decision. A changed
seed only XORs a constant into a CRC of a fixed-length key, so a seed alone
cannot stop two chassis from picking by the same bits. The member field is
therefore chosen by the seed as well: with ``s = seed_a[2:0]``, the start
position is ``h = hash_a[4s+2:4s]``. The two chassis must be given seeds that
differ in ``seed_a[2:0]``, so that they pick by disjoint hash bits.

Resolution
~~~~~~~~~~

The row of ``lport`` in the port table, the orphan-map bits of ``vlan``, the
failover mask, the hash register and the epoch are all read at one edge, the
descriptor's read edge, two edges after its port register.

* If ``flood`` is set, ``kind`` is flood and ``port``, ``to_peer`` and
  ``member`` are 0.
* Otherwise, if the row's member-up mask ``up`` is not zero, ``kind`` is
  unicast, ``member`` is the first position i with ``up[i]`` set in the order
  h, h+1, ..., h+7 (mod 8), and ``port`` is that member's port.
* Otherwise, if the row is dual-homed, its peer-live bit is set and the
  header's ``peer`` flag is clear, ``kind`` is unicast, ``port`` is the
  peer-link port of the hash register and ``to_peer`` is 1. A frame from the
  peer link is never sent back to it.
* Otherwise ``kind`` is drop and ``port`` is 0.

``mask`` is ``candidates & (orphan | failover)`` when ``peer`` is set, and
``candidates`` when it is clear, whatever the kind. ``orphan`` is the 64-bit
orphan-map row of ``vlan``.

Tables
------

Port table
~~~~~~~~~~

Each lane has its own copy, a 256 x 64 macro with one row per logical port.

=========  ==========  ===================================================
Bits       Field       Owner
=========  ==========  ===================================================
47:0       members     member i's port in bits 6i+5:6i; configuration
55:48      up          local member-up mask, bit i for member i; link events
56         peer_live   the peer chassis has a live member; peer link beats
57         dual_homed  the logical port also has members on the peer; configuration
61:58      version     list version, advanced by each member-list write
63:62      --          written as 0
=========  ==========  ===================================================

Orphan map
~~~~~~~~~~

Each lane has eight 256 x 128 banks. Bank k holds ports 8k to 8k+7 of all
4,096 VLANs. VLAN v is in the word at address ``v[11:4]``, and bit 8*v[3:0]+j
of that word is port 8k+j. A set bit marks an orphan port, which a frame from
the peer link may still reach.

Registers
~~~~~~~~~

===============  ======================================================  =====================
Register         Contents                                                Reset value
===============  ======================================================  =====================
failover         64-bit mask of ports that take peer-link frames         0
hash             ``seed_a`` [31:0], ``seed_b`` [47:32], peer-link port   0
                 [53:48]
timers           replay timeout in cycles [15:0], peer-loss count        4096, 16
                 [23:16]
errors           sticky error bits, below                                0
counters         unmirrored learn events [15:0], mirror beats [31:16],   0
                 stale link events [47:32], each saturating
sync             next_seq [15:0], base [31:16], rx_next [47:32],         0
                 session up [48], epoch [63:56]
===============  ======================================================  =====================

A replay timeout below 16 is taken as 16, and a peer-loss count of 0 as 1.
The timers register reads back the value written. A new replay timeout
applies from the next start of the timer.

Set the timers well above the stalls of a walk. A reserved window entry runs
the replay timer while it waits for its mirror read, up to about 36 cycles.
While a walk runs the queue gets every second slot, so a full queue can hold
the south stream, acknowledgements included, for about 256 cycles at a time,
at any queue depth, when link events wait for the queue as well. A session
whose replay timeout times its peer-loss count is shorter than that can end on
a healthy link. The reset values (4,096 cycles and 16) leave a wide margin.

========  =====================================================================
Error     Set when
========  =====================================================================
0         a descriptor arrived in a granted empty slot
1         a start beat arrived where the second beat of a message was due
2         a non-start beat arrived outside a message
3         a south beat had an unknown message type
4         a learn event of a kind other than 0, or a sync beat of kind 2 or 3
          taken in sequence
5         a link event's list version did not match its row
6         the session ended on the peer-loss timeout
7         a configuration message had an unknown operation
========  =====================================================================

Table updates
-------------

Every change of a table, the failover mask or the hash register goes through
the update sequencer. It has one queue of ``UPDATE_QUEUE_DEPTH`` entries
(4 in this build), filled from the receive side (configuration messages and
peer link beats) and from the link input (local link events). At most one
entry enters a cycle, and each source keeps its own order. When both sources
offer an entry in the same cycle, the source that did not supply the last
entry to enter the queue goes first (either one after a reset). So while both
sources have entries waiting at a full queue, neither waits behind more than
one entry of the other, and their entries enter and commit alternately. The
sequencer handles one entry at a time and commits entries in queue order.

Empty slots
~~~~~~~~~~~

The macros are single-ported, so every access of the sequencer needs a cycle
in which neither lane reads. If ``desc_slot_req`` is high in cycle c, the
ingress pipeline must keep ``desc0_valid`` and ``desc1_valid`` low in cycle
c+4. The access takes place at the read edge of that empty slot, in every
copy that it targets. Requests are single-cycle pulses at least 16 cycles
apart, and a new request is never made before the previous slot has passed.

If a descriptor arrives on either lane in the granted slot anyway, it is
decided normally with ``slot_error`` set, the access is cancelled in both
lanes and every copy, and error bit 0 is set. Whether a descriptor in a slot
requested before a reset is flagged is free. The entry keeps its place and
repeats the same access at the next slot, so a cancelled read captures
nothing and a cancelled write writes nothing. Updates therefore make progress
only while the ingress pipeline honours the slots.

The epoch is an 8-bit counter of write slots. A write in the slot of cycle s
is seen by every descriptor presented after cycle s and by none presented
before it, in both lanes and every copy, and the decisions of the later
descriptors carry the incremented epoch. No decision mixes two epochs.

Operations
~~~~~~~~~~

============  ===========  ==========================================================
Update        Slots        Effect
============  ===========  ==========================================================
members       read, write  sets ``members`` and ``dual_homed``, clears ``up[i]``
                           wherever member i's port changed, advances ``version``
                           (mod 16); reads the lane 0 copy and writes both
row           write        writes a whole row in both copies (initialization)
orphan VLAN   read, write  sets the 64 orphan bits of one VLAN in all 16 banks;
                           each bank keeps the other 15 VLANs of its word
orphan word   write        writes one 128-bit word of bank k in both lanes
                           (initialization)
failover      write        sets the failover mask in both lanes
hash          write        sets the hash register in both lanes
link          read, write  sets ``up`` to the event's mask if the event's version
                           equals the row's; otherwise only clears the up bits
                           that the mask clears (``up & mask``), counts a stale
                           link event and sets error bit 5
peer live     read, write  sets ``peer_live`` to 1 if the peer's mask is non-zero,
                           else 0
row read      read         reads the lane 0 copy for a configuration response
mirror read   read         reads the lane 0 copy for the link-state walk; takes no
                           queue entry (`Link-state mirroring`_)
registers     none         timers, register reads, error clear, unknown
                           operations: commit at the head of the queue
============  ===========  ==========================================================

An entry keeps its place in the queue, and counts against
``UPDATE_QUEUE_DEPTH``, until it commits. A read-modify-write takes two
slots, so an update takes at least 32 cycles.
Nothing else changes the row between its read slot and its write slot,
because the next entry starts only after the write. A write slot always
writes, even when a stale link event leaves the row unchanged, and so always
advances the epoch.

A stale link event may still report a member that went down, so it clears
the up bits that its mask clears, but it never sets one. A member that came
up needs a link event with the current version.

Learn input
-----------

``learn_event[79:78]`` gives the kind. The learn input carries learn events
only.

===========  ==============================================================
Kind         Fields
===========  ==============================================================
0 learn      MAC [47:0], VLAN [59:48], port [65:60], flags [77:66]
1, 2, 3      not learn events: taken and dropped, error bit 4
===========  ==============================================================

While the session is up, a learn event needs one free entry of the replay
window and becomes a sync beat. While the session is not up, learn events are
taken, counted and not mirrored. The input stalls while its oldest event
cannot be taken, and ``learn_ready`` then falls.

Link input
----------

The L2 engine reports each change of a logical port's local member links on
the link input.

=========  ==========================================================
Bits       Field
=========  ==========================================================
7:0        logical port
15:8       new member-up mask
19:16      list version of the row that the mask was computed from
=========  ==========================================================

An event enters the update queue as a link update (`Operations`_) and needs
only a free queue entry, whatever the state of the session or the replay
window. Only the queue holds the input back. ``link_ready`` is high only
while both entries of the buffer behind the port register are free, so it
falls after a single event that waits for the queue, and no event is lost
when link events meet receive beats at a full queue.

Link-state mirroring
--------------------

The peer is told the current local member-up mask of each row, never the
event that changed it. Each logical port has a mirror-pending bit. The walk
reads every row whose bit is set and sends its mask to the peer as a sync beat.

A row's bit is set in the cycle in which a port-table write to that row lands
in its write slot, when the write changes the row's local member-up mask:

* a link update whose written ``up`` differs from the ``up`` it read,
* a member-list write whose written ``up`` differs from the ``up`` it read
  (it clears the up bits of the positions that changed),
* every whole-row write, which has no read slot.

A peer-live write sets no bit, and a cancelled write slot sets none. All 256
bits are set when a handshake brings the session up, and when a restart is
received in any state, because a restart means that the peer has lost its
queue.

While the session is up, no mirror read is outstanding and the replay window
has a free entry (``next_seq - base`` below 256), the walk picks the next row
with its bit set, in round-robin order from the row after the last pick. The
first walk after reset starts at row 0. In
the same cycle it reserves window entry ``next_seq`` and advances
``next_seq``. A learn event waits in that cycle, so the pick never finds the
window full at its read.

The row is then read in a mirror read slot of its own. Mirror reads and the
accesses of the queue's head use the same slot requests. When both wait, the
one that did not have the last granted slot goes first (the queue's head after
a reset), and a cancelled slot does not pass the turn. A mirror read can fall
between the read slot and the write slot of a read-modify-write, and then
returns the row as it was before that write. At the mirror read the row's bit
is cleared, and the reserved entry is filled with a sync beat whose event is
of kind 1:

=========  ==========================================================
Bits       Field
=========  ==========================================================
7:0        logical port
15:8       member-up mask of the lane 0 copy
19:16      list version of the row
77:20      0
79:78      1
=========  ==========================================================

A write that lands after the read and changes the mask sets the bit again, so
a newer beat follows. If a bit is set in the cycle of its mirror read, the set
wins. A cancelled mirror read clears nothing and is repeated at the next slot.
The sequencer never waits for the window.

Sync beats are sent in sequence order, so an unfilled entry at ``tx_ptr``
stops the sync beats behind it until it is filled. Control beats and
responses keep their turns meanwhile. If the session ends before a mirror
read has filled its reserved entry, the entry is dropped with the window and
the read counts no mirror beat. Its slot, if requested, stays granted, and
passes the turn unless the session ended before the slot. The next handshake
sets every bit again.

Each mirror read counts one mirror beat (``counters[31:16]``). One walk of all
256 rows takes at least 4,096 cycles, since a slot comes at most every 16
cycles.

Peer-link streams
-----------------

Both streams carry messages of one or two 128-bit beats. Bit 127 of every
beat is the start-of-message bit (``som``). In a start beat, bits 126:123 give
the type. Fields not listed are sent as 0 and ignored on receipt.

====  ================  ======  ======  ===========================================================
Type  Message           Beats   Stream  Fields of the start beat
====  ================  ======  ======  ===========================================================
1     sync              1       both    seq [122:107], ack [106:91], event [79:0]
2     acknowledge       1       both    ack [106:91]
3     negative ack      1       both    expected seq [106:91]
4     restart           1       both    first seq [122:107]
5     restart answer    1       both    oldest unacknowledged seq [122:107], restart echo [106:91]
6     configuration     2       south   tag [122:107], op [106:103], address [102:91], data[63:0] in
                                        [63:0]; second beat: ``som`` 0, data[127:64] in [63:0]
7     response          1       north   tag [122:107], op [106:103], address [102:91], status
                                        [90:89], read data [63:0]
====  ================  ======  ======  ===========================================================

A sync beat's event has the layout of ``learn_event``. An acknowledgement
number is cumulative: it is the next sequence number that its sender
expects. Sequence arithmetic is modulo 2^16.

Framing
~~~~~~~

After reset the receive decoder drops beats until one has ``som`` set,
without setting an error bit. Later, a non-start beat outside a message is
dropped and sets error bit 2. The south stream may lose whole messages, but
never single beats of a configuration message, since a lost second beat
followed by another message's data beat could not be told apart. A start beat
where the second beat of a configuration message was due ends the cut message
without effect, sets error bit 1, and is decoded as a new message. A start
beat of an unknown type is dropped and sets error bit 3. On the south stream
every type but 1 to 6 is unknown.

Sync session
~~~~~~~~~~~~

Each side keeps ``next_seq`` (the next new sequence number), ``base`` (the
oldest unacknowledged one), ``tx_ptr`` (the next one to send) and
``rx_next`` (the next one it expects). The window ``next_seq - base`` is at
most 256, the size of the replay buffer, which holds beat n at entry n mod
256. Sync beats are sent from ``tx_ptr`` up to ``next_seq``, so a replay is
go-back-N and replays go out before new beats. The ack field of a stored beat
is replaced by the current ``rx_next`` when it is sent.

A session starts with a handshake.

#. After reset, ``next_seq``, ``base``, ``tx_ptr`` and ``rx_next`` are 0 and
   the session is waiting. The block first stays quiet for one replay timeout
   at the reset value (4,096 cycles, whatever the timers register is set to
   meanwhile). It then sends a restart carrying ``next_seq``, and again at
   each replay timeout while it waits. While waiting the timer runs on, a
   restart is due at each timeout, and one still due at the next timeout is
   sent once. While waiting it drops received sync,
   acknowledge and negative-acknowledge beats, and while quiet it also drops
   restart answers. The quiet time lets every beat sent before the reset
   leave the link, so that a stale answer cannot start the new session. The
   peer-link path must therefore deliver or lose every beat within 4,096
   cycles. A restart received while quiet is answered at once. Only the
   block's own restart waits for the quiet time.
#. A side that receives restart(s), in any state, sets ``rx_next`` to s,
   owes a restart answer with the echo s, sets ``tx_ptr`` to ``base``, and
   sets every mirror-pending bit.
   The answer carries ``base`` as it is when the answer is sent, not when the
   restart arrived. One answer is owed at a time, and a newer restart
   replaces the answer owed. No sync beat, acknowledge or negative
   acknowledge is sent until the answer has gone out. An answer is never
   answered.
#. A waiting side that receives an answer whose echo equals the sequence
   number of its own latest restart sets ``rx_next`` to the answer's
   sequence number, the session is up, and every mirror-pending bit is set.
   A restart still due then is
   dropped, because a restart is sent only while waiting. Any other answer
   is dropped, as a duplicate or stale answer on a lossy link is expected.

While waiting, the block sends no acknowledge and no negative acknowledge,
and one that is due when a session ends is dropped.

While the session is up:

* A sync beat with ``seq`` equal to ``rx_next`` is taken and ``rx_next``
  advances. A beat of kind 1 enters the queue as a peer-live update of its
  logical port. A learn event needs no local action. If no queue entry is free
  for a link beat, the receive side stalls and the beat is not dropped. Its
  ack field acts at once, and the beats behind it wait.
* A sync beat with any other ``seq`` is dropped. If it is ahead
  (``seq - rx_next`` in 1 to 32767), a negative acknowledge with ``rx_next``
  is sent, once for each value of ``rx_next``. If it is behind, an
  acknowledge is sent.
* The ack field of every received sync beat and acknowledge, if
  ``ack - base`` is at most ``next_seq - base``, sets ``base`` to ack and
  frees those entries, and ``tx_ptr`` moves up to ``base`` if it was behind.
  An ack outside the window is ignored. A negative acknowledge of n inside
  the window sets both ``base`` and ``tx_ptr`` to n.
* A stand-alone acknowledge is sent when ``rx_next`` has advanced, or a
  duplicate has arrived, since the last beat that carried an ack field.
  ``rx_next`` set by a restart or an answer is no advance.
* If ``base`` differs from ``next_seq`` and no acknowledgement has advanced
  ``base`` for a replay timeout, ``tx_ptr`` returns to ``base``.
* After the peer-loss count of consecutive replay timeouts with no advance,
  the session ends. ``base`` and ``tx_ptr`` are set to ``next_seq`` (the
  unacknowledged beats are lost), error bit 6 is set, and the block waits
  for a new handshake. It sends a restart at once, without the quiet time of
  a reset, because its numbers continue, and again at each timeout.

The north stream takes turns round-robin between stand-alone control beats,
configuration responses and sync beats, in that order. Among control beats an
owed answer goes first, then a restart, a negative acknowledge and an
acknowledge. A negative acknowledge also carries the acknowledgement, so it
clears a due acknowledge. A negative acknowledge received while waiting is
dropped.

The north stream chooses up to three beats ahead of the MAC (the port
register and two queued behind it). The rules of this section act when a beat
is chosen, so after a stall of ``tx_ready`` up to three beats chosen before it
leave first, with their ack fields of that time.

Configuration
~~~~~~~~~~~~~

A configuration message enters the queue only when a queue entry and a
response slot are both free. Otherwise the receive side stalls. There is one
response slot for each queue entry. The response
is sent after the entry commits, with the request's tag, op and address, in
commit order.

====  ============  ============================================================  =============
Op    Name          Address and data                                              Response data
====  ============  ============================================================  =============
0     members       address[7:0] lport, data[47:0] members, data[48] dual-homed    0
1     row           address[7:0] lport, data[63:0] row                            0
2     orphan VLAN   address[11:0] VLAN, data[63:0] orphan bits of ports 0-63      0
3     orphan word   address[7:0] word, address[10:8] bank, data[127:0]            0
4     failover      data[63:0]                                                    0
5     hash          data[53:0] as the hash register                               0
6     timers        data[23:0] as the timers register                             0
7     row read      address[7:0] lport                                            lane 0 row
8     register      address[2:0]: 0 failover, 1 hash, 2 timers, 3 errors,         register
                    4 counters, 5 sync, 6 and 7 read 0
9     error clear   data[7:0]: error bits to clear                                0
====  ============  ============================================================  =============

Ops 10 to 15 change nothing, set error bit 7 and are answered with status 1
and data 0.
Every other response has status 0.

Races and ordering
------------------

=====================================================  ==================================================================
Case                                                   Outcome
=====================================================  ==================================================================
table write and a lookup of the same row               decided by the slot: descriptors before it see the old row, after
                                                       it the new one, in both lanes
descriptor on either lane in a granted slot            decided normally, ``slot_error`` set, access cancelled in both lanes
                                                       and retried at a new slot
read-modify-write and a later update of the same row   the later update reads after the earlier one's write
slot request while another is pending                  never made
receive and link entries offered in the same cycle     the source that did not supply the last entry goes first,
                                                       each source in order
link event with the queue full                         the link input stalls
learn event with the window full                       the learn input stalls
learn event in the cycle of a walk pick                the pick takes the entry first and the learn
                                                       event waits
link events and receive beats at a full queue          both inputs stall, and nothing is lost
mirror read between the read and write of a            the mirror read returns the row before the write,
read-modify-write of the same row                      and the write sets the row's bit again
unfilled window entry at ``tx_ptr``                    sync beats wait for it, other beats go on
session loss with a mirror read outstanding            the entry is dropped and the read counts no mirror beat
restart received during a walk                         every bit is set again and replay starts from
                                                       ``base``
configuration or peer link beat with the queue full    the receive side stalls
row read behind a queued update of that row            returns the row after the update
acknowledgement outside the window                     ignored
negative acknowledge outside the window                ignored
restart while beats are in flight                      in-flight beats older than the restart are dropped by the waiting
                                                       side, then replayed from the answering side's ``base``
duplicate restart answer                               dropped
sync beats and acknowledgements while waiting          dropped
reset between the two beats of a configuration         the second beat is dropped after reset (no ``som``)
=====================================================  ==================================================================
