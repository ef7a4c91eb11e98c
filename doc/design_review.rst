Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, each looking for one kind of failure: ordinary
operation, limits and mode changes, and budgets. Each finding below came with
a failing case, and the plan was changed as the table says. A second reading
of the plan added cases S1 to S4. The protocol models added the findings in
:doc:`models`.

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
     - ``framing``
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
     - clock tree, runs r5 and r6: an ICGx4 beside the macro; its pin is
       316.5 ps from ``clk`` in r6, within the 350 ps that r6's latest flop
       (358.7 ps) misses (``tests/physical``)
   * - R11
     - serious
     - SRAM clock pins 60 ps after the launching flops need about 10,000 hold
       buffers on the SRAM inputs.
     - SRAM clock pins 20 to 40 ps ahead of the mean register arrival, and
       inputs launched from registers about 50 um away.
     - clock tree, run r6: 3 of 19 pins inside the lead (-18.3 to +70.9 ps);
       6,447 hold buffers in all, 7.09% of cell area; sign-off hold misses
       at 8 SRAM address pins at FF (-12.5 ps). Open: the lead
   * - R12
     - serious
     - Port registers late in a 60 ps window move the mean arrival, so one
       port register leaves sign-off's port window.
     - Budgets count from the mean over all registers, and every port
       register is within 30 ps of it.
     - clock tree, run r6: port registers -22.3 to +45.8 ps from the mean
       (``tests/physical``; r5 had -13.3 to +20.9 ps); sign-off's port skew
       passed (45.8 ps against 47.2). Open: the window
   * - R13
     - serious
     - One feed point per bump gives about 4.1% static drop at the macro
       rows' 2.5 W/mm2.
     - Feed points along the M9 straps under each 16 um pad, and straps over
       the macro rows sized for 2.5 W/mm2.
     - sign-off ``ir``, run r6: VDD 2.04%, VSS 2.27% against 3%, with the
       bump lattice centred on the die (r5: VSS 3.16%)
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
     - Open. The fix needs a walk of all port-table rows after each
       handshake that sends the local link state as sync beats.
     - not built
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
     - Open. The fix needs a separate link-event input or a per-port pending
       flag, which changes the port list.
     - not built

Model findings
--------------

The protocol models of :doc:`models` found the cases below. Each changed the
rules of :doc:`interface` as stated, and the RTL follows them.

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
     - ``framing``, ``config``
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
