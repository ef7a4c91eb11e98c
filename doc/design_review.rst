Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, each looking for one kind of failure: ordinary
operation, limits and mode changes, and budgets. Each finding below came with
a failing case, and the plan was changed as the table says. A second reading
of the plan added cases S1 to S4. The link input and link-state mirroring,
which close S2 and S4, were reviewed in the same way (R15 to R19). The
protocol models added the findings in :doc:`models`.

The last column names the testbench run (``+test=NAME``) or the flow run that
covers each finding. A finding marked open is still a fault of the design.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 15

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - An orphan-map word holds 8 port bits of 16 VLANs and the macros have no
       bit mask. Whole-word writes either need all 16 VLANs from software or
       wipe the neighbours, and eight bank writes leave one VLAN half updated
       between them.
     - An orphan VLAN update is a read-modify-write: all 16 banks capture
       their word at the read slot and write it back with the VLAN's slice
       replaced at one write slot.
     - ``tables``
   * - R2
     - serious
     - A registered ``tx_ready`` reaches the logic a cycle late, so a beat is
       lost or sent twice. On the learn and receive inputs a beat sent in the
       two cycles before the registered ready falls has no place.
     - ``tx_ready`` drives the hold enable of the transmit port register.
       Two-entry skid buffers behind the learn and receive port registers,
       with ready high only while both entries are free.
     - ``backpressure``
   * - R3
     - serious
     - A configuration write of a whole row, built from an old image, sets a
       member up again after a link event cleared it.
     - Each field of a port-table row has one owner, and each owner changes
       its field by read-modify-write.
     - ``tables``
   * - R4
     - minor
     - A seed written at the edge where a descriptor's first CRC half is
       registered gives a decision of the new epoch with the old seed.
     - The seeds are sampled at the read edge and their contribution is added
       after it.
     - ``hash``
   * - R5
     - serious
     - A reset of one side leaves the other side's expected sequence number
       stale, so its beats are out of order forever and its window fills.
     - A restart handshake with an answer that carries the oldest
       unacknowledged number, replay from it, and acknowledgements outside
       the window ignored.
     - ``restart``
   * - R6
     - serious
     - The peer reboots, the replay buffer fills, and a local link-down event
       waits behind it for the whole reboot.
     - A peer-loss timeout ends the session and frees the window. The wait up
       to that timeout remains (S4).
     - ``peer_loss``
   * - R7
     - serious
     - A reset between the two beats of a configuration write lets the second
       beat be decoded as a header.
     - A start bit on every beat. After reset the decoder drops beats until a
       start beat, and a start beat where a second beat was due ends the cut
       message with an error bit.
     - ``config`` (framing part)
   * - R8
     - serious
     - A peer that sends every cycle keeps the north stream busy with
       acknowledgements, so responses and sync beats never leave.
     - Sync beats carry the acknowledgement, and stand-alone acknowledgements
       take round-robin turns with responses and sync beats.
     - ``sync``
   * - R9
     - serious
     - ``scan_en`` held constant in every mode leaves its tree untimed, which
       sign-off rejects.
     - ``shift`` leaves ``scan_en`` free and times it as an input.
     - sign-off ``constrained`` and ``early`` in CI
   * - R10
     - serious
     - An ICGx1 driving the replay buffer's 25 fF clock pin puts that pin near
       386 ps of insertion delay.
     - A strong clock gate placed at the macro.
     - clock tree: an ICGx8DC in SLVT beside the macro
       (an ICGx4 in LVT up to r8); its pin leads the register mean by
       25.5 ps at SS (run r13), and the latest late arrival at a flop is
       313.8 ps at SS on run r13's final database (``tests/physical``)
   * - R11
     - serious
     - SRAM clock pins 60 ps after the launching flops need about 10,000 hold
       buffers on the SRAM inputs.
     - SRAM clock pins 20 to 40 ps ahead of the mean register arrival, and
       inputs launched from registers about 50 um away.
     - clock tree and ECO, release 1.2 (run r13): 19 of 19 pins inside the
       lead (23.9 to 36.9 ps); hold buffers at 6.61% of cell area, and
       sign-off hold passes at every corner (release 1.1: 12 of 19;
       r6: 3 of 19 pins, hold misses at 8 SRAM address pins at FF)
   * - R12
     - serious
     - Port registers late in a 60 ps window move the mean arrival, so one
       port register leaves sign-off's port window.
     - Budgets count from the mean over all registers, and the port
       registers of all edges must lie within the 60 ps window with OCV.
     - clock tree, run r13: a window of 59.0 ps at SS and 46.7 ps at FF,
       late against early arrivals less the common-path pessimism
       (``tests/physical``); sign-off's port skew passed at
       19.5 ps (FF) against 47.15
   * - R13
     - serious
     - One feed point per bump gives about 4.1% static drop at the macro
       rows' 2.5 W/mm2.
     - Feed points along the M9 straps under each 16 um pad, and straps over
       the macro rows sized for 2.5 W/mm2.
     - sign-off ``ir``, run r13: VDD 2.07%, VSS 1.69% against 3%, with
       the bump lattice centred on the die (r5: VSS 3.16%)
   * - R14
     - minor
     - The locked cell setting is twice the estimate, so the size check would
       pass three times the estimate.
     - None. Synthesis settings alone move the count by half. The count is
       tracked against 49,000 after each synthesis in the run records.
     - run records

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 15

   * - Id
     - Severity
     - Failing case
     - Outcome
     - Covered by
   * - S1
     - serious
     - A seed only XORs a constant into the CRC of a fixed-length key. Flows
       that one chassis puts on member 3 share three hash bits, and on the
       other chassis they all land on one member.
     - Fixed. ``seed_a[2:0]`` also chooses which three bits of hash A pick
       the member, and the two chassis use different values.
     - ``hash``
   * - S2
     - serious
     - After a peer-loss timeout or a reset, link changes made while the
       session was down are never sent again, so a peer-live bit can stay
       wrong until the link changes again.
     - Fixed. Each row has a mirror-pending bit, set by every write that
       changes its local up mask and for every row when a session comes up
       or a restart arrives. A walk sends the current mask of each marked
       row (:doc:`interface`, Link-state mirroring).
     - ``mirror``, ``peer_loss``
   * - S3
     - serious
     - A member-list write keeps the old up bits, so a removed member's up bit
       lands on the port that moved into its position.
     - Fixed. The merge clears the up bit of every position whose port
       changed and advances the row's list version, and link events apply
       only with the matching version.
     - ``tables``
   * - S4
     - serious
     - A dead peer fills the replay window, and a local link-down event then
       waits behind learn events until the peer-loss timeout.
     - Fixed. Local link events have their own input (``link_*``), which
       only the update queue holds back, so the local tables change within
       the queue's drain time whatever the window does.
     - ``mirror``

Review of link-state mirroring
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 15

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R15
     - serious
     - B is reset while a peer-live update from A's acknowledged link beat
       is still in B's queue. B's restart reaches A before A's peer-loss
       timeout, A answers and stays up, and only B marks its rows. A never
       sends the row again, so B keeps the old peer-live bit.
     - Every row is marked when a handshake brings the session up and when
       a restart is received in any state.
     - ``mirror``
   * - R16
     - serious
     - With ``link_ready`` falling only on a full queue, two link events that
       meet two receive beats at a two-entry queue overflow the skid buffer
       and lose the third event, and during reset ``link_ready`` would be
       high.
     - ``link_ready`` is registered and high only while both skid entries
       are free and the block is out of reset. Only the update queue holds
       the skid buffer.
     - ``backpressure``, ``reset``
   * - R17
     - serious
     - The walk checks for a free window entry at the pick, but the read comes
       slots later, when a learn event may have taken the last entry.
       Dropping the row loses it, and holding the sequencer can deadlock
       against the receive side.
     - The entry and its sequence number are reserved at the pick, ahead of
       learn events. The read fills it and the sequencer never waits. The
       north stream does not send an unfilled entry.
     - ``mirror``
   * - R18
     - serious
     - A member-list write that moves member 0 to a down port clears its up
       bit without a link event. No row is marked, and the peer keeps
       peer-live at 1 for a row that now drops its traffic.
     - Every port-table write that changes a row's local up mask marks the
       row, whatever its source. A peer-live write marks none.
     - ``mirror``
   * - R19
     - minor
     - The cell figure of 1,500 assumes a serial scan of the pending bits. A
       one-cycle round-robin pick over 256 bits costs 2,500 to 3,000 cells.
     - The sizes carry 2,800 cells, and the queue depth was set again after
       synthesis (4, 49,810 cells, ``runs/depth.rst``).
     - synthesis, r7

Model findings
--------------

The protocol models of :doc:`models` found the cases below. Each changed the
rules of :doc:`interface` as stated, and the RTL follows them. L1 to L9 come
from the broken copies of the link-state mirroring runs, which the
specification passed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 15

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - serious
     - A restart sent at once after reset carries 0, as every such restart
       does, so a stale answer from before the reset brings the new session
       up, and an old acknowledgement frees a beat the peer never received.
     - The block stays quiet for 4,096 cycles after reset and drops answers
       meanwhile. The round trip of the peer link must stay under that time.
     - ``restart``
   * - M2
     - serious
     - An answer that latches ``base`` when the restart arrives can leave
       after the side's own later restart with an older base, and the peer
       then waits for a beat that never comes.
     - The answer carries ``base`` as it is when sent.
     - ``peer_loss``
   * - M3
     - serious
     - An acknowledgement sent after a session has ended moves the peer's
       base past the answer it has already sent.
     - No acknowledge or negative acknowledge while waiting, and one that is
       due when a session ends is dropped.
     - ``peer_loss``
   * - M4
     - minor
     - An answer held behind acknowledgements can arrive after the numbers
       wrap.
     - An owed answer goes before every other control beat.
     - ``sync``
   * - M5
     - serious
     - A restart sent while up makes the peer skip, and acknowledge, beats
       it never received.
     - A restart is sent only while waiting, and one still due when the
       answer arrives is dropped.
     - ``restart``
   * - M6
     - serious
     - With single beats lost on the south stream, the header of one
       configuration message joins the data of the next.
     - The south stream loses whole messages only (integration notes), and
       the decoder drops beats up to the first start beat after reset.
     - ``config`` (framing part)
   * - M7
     - serious
     - A member write commits between a link event's version and its commit;
       the event is stale and dropped, and a member that went down stays up.
     - A stale link event clears the up bits that its mask clears and sets
       none.
     - ``tables``
   * - M8
     - serious
     - With a separate go signal per lane, a lane 1 descriptor in a granted
       slot lets lane 0 write its copy and lane 1 not.
     - One go signal for both lanes; a descriptor on either lane cancels the
       access in every copy, and the entry repeats it at the next slot.
     - ``slots``
   * - L1
     - serious
     - A side is reset with a peer-live update from an acknowledged link beat
       still queued; the other side answers its restart, stays up and has
       nothing pending, so the row is never sent again.
     - Every row is marked when a restart arrives, in any state (R15).
     - ``mirror``
   * - L2
     - serious
     - A link update lands and a reset or a peer-loss timeout comes before
       its beat leaves; the new session starts with no bit set.
     - Every row is marked when a handshake brings the session up.
     - ``mirror``, ``peer_loss``
   * - L3
     - serious
     - A member-list write clears the only up bit of a mirrored row and marks
       nothing.
     - Every write that changes a row's up mask marks the row (R18).
     - ``mirror``
   * - L4
     - serious
     - The pick finds one free entry, a learn event takes it, and the read
       finds the window full and drops the row with its bit already clear.
     - The entry is reserved at the pick (R17).
     - ``mirror``
   * - L5
     - serious
     - The north stream sends a reserved entry before its read has filled it.
     - Sync beats stop at an unfilled entry.
     - ``mirror``, ``workload``
   * - L6
     - minor
     - With both sides walking, a peer-live write that marks its row makes
       the two sides send the row back and forth for ever.
     - A peer-live write marks no row.
     - ``mirror``
   * - L7
     - minor
     - With the bit cleared at the pick, a write between the pick and the
       read leaves the bit set although the read carries its mask, and the
       row is sent twice.
     - The bit is cleared at the mirror read.
     - ``mirror`` (row 41 written between its pick and its read), fault planted by sign-off
       (``faults``)
   * - L8
     - serious
     - A write that lands after a mirror read of its row, between the two
       slots of its read-modify-write, leaves the peer with the older mask.
     - The write marks the row again when it lands, so a newer beat follows.
     - ``mirror`` (six events on one row with the north stream held)
   * - L9
     - serious
     - A mirror read between the read and the write of an update overwrites
       the row that the update merges.
     - Mirror read data go to the window entry only.
     - ``mirror`` (mirror reads of rows 42 and 40 between the two slots of
       an update), fault planted by sign-off (``faults``)
