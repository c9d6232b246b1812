====================
MSE-TX Design Review
====================

1 Findings
==========

The plan was reviewed before design work with only the requirements and the
plan in view, and a second time by reading the plan against the
requirements. Each finding below is a failing case worked through the plan.
The table gives its severity, the fix now in the specification or the
Interface Datasheet, and the testbench run or flow check that covers it.
Testbench runs are named by their ``+test`` argument.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - ``m_axis_tready`` low for one cycle while beats and ciphertext arrive
       at fixed times loses a beat. An input gap of five cycles inside a
       block lets a beat leave before its ciphertext. After about 45 cycles
       of back-pressure the delay line overwrites unread beats.
     - Serious
     - The delay line is an output queue. A beat leaves when its bytes are
       present, ``m_axis_tready`` is high and D cycles have passed.
       Ciphertext waits in an eight-block return buffer, ``s_axis_tready``
       is a credit-driven register, and the lanes never stall.
     - ``flow``
   * - DR-2
     - The ICV tail was counted without the merge, the output register and
       two blocks formed at the last beat sharing a chain. With a digit of 8
       a frame whose last block holds one byte takes 35 to 37 cycles.
     - Serious
     - The budget counts every step, and only digits of 16 and 32 are used
       (specification section 7.1).
     - ``lengths``, ``workload``
   * - DR-3
     - Payloads of 48 and 64 bytes agree up to C(1), which needs H^3 in one
       and H^4 in the other, but C(1) reaches its lane before the last beat.
     - Serious
     - n comes from the outer UDP length. A frame whose last beat disagrees
       ends there with the error flag, and the lanes still working on it
       receive END.
     - ``lengths``, ``mismatch``
   * - DR-4
     - A frame with a valid SA on UDP port 4790 consumes a PN and a context
       slot at its first beat. One-beat frames collide on the PN table. An
       ARP frame with an invalid SA is discarded.
     - Serious
     - Lookups at the first beat have no side effect. Write-back, discard
       and the slot claim happen at classification. Frames that are not
       VXLAN pass whatever their SA.
     - ``mixed``, the commit pipeline model
   * - DR-5
     - A management reset clears the held request after the core caught it,
       so the core writes zeros. A core reset drops the acknowledge after
       the management side caught it, which then returns reset data. A
       write to a valid SA, refused by withholding the acknowledge, blocks
       the port.
     - Moderate
     - The crossing's data registers have no reset, the core completes every
       request it caught, and a write to a valid SA is acknowledged with no
       effect and sets STATUS.WRITE_REFUSED.
     - ``mgmt_reset``, ``core_reset``, ``registers``, the handshake model
   * - DR-6
     - A core reset drops ``m_axis_tvalid`` mid-frame without ``tlast``, and
       the MAC joins the next frame to the open one.
     - Moderate
     - The core reset is the port's reset. The MAC transmit path is reset
       with it (Interface Datasheet section 2.3).
     - ``core_reset``
   * - DR-7
     - A lane holds at least 3,749 scan flops at 0.3645 um2, which alone
       fill 62% of the area estimated at 0.1 um2 a cell, so S = 222 um
       cannot hold the partition row.
     - Serious
     - Area is estimated by cell class, and S is fixed from the first
       synthesis.
     - Synthesis cell counts by class, CI floorplan check
   * - DR-8
     - A 6 um strip and 118 um partitions exceeded the 122 um south leg,
       and the frame partition ended 6 um inside the notch.
     - Moderate
     - The partition height is 0.55 S less the strip and margins, and the
       frame partition's east edge lies at or west of 0.6 S.
     - CI floorplan check
   * - DR-9
     - A beat may leave D = 22 cycles after acceptance, but with an IPv4
       header of IHL 15 the frame is classified in beat 25. An invalid SA
       then cuts a frame whose first beats have left, and the MAC joins the
       next frame to it. A source pausing after the first beat does the
       same, and lengths can leave before they are rewritten.
     - Serious
     - No beat leaves before its frame is classified. Classification moves
       to the end of the outer UDP header, and D = 27 (specification section
       7.1), which gives a worst beat latency of 31.
     - ``registers`` (IHL 15 with a tag, a 30-cycle pause), ``workload``
   * - DR-10
     - A 64-byte VXLAN frame is followed at once by a frame on the same SA,
       whose lookup reads the PN before the first frame's write-back. Both
       use one IV, and the second broadcast overwrites the first frame's
       context slot.
     - Serious
     - The next lookup waits for the previous write-back and tag change, and
       a slot is reused only after all four partial hashes of its previous
       frame returned.
     - ``registers``, ``mixed``, the commit pipeline model
   * - DR-11
     - A frame reads the key and PN of SA 5, stalls, and software clears
       VALID, loads a new key and PN and sets VALID again. The frame commits
       with the retired key and writes its PN over the new one.
     - Serious
     - A lookup whose SA's VALID bit changed before commit is stale, and the
       frame is discarded without write-back.
     - ``registers``, the commit pipeline model
   * - DR-12
     - A core reset mid-frame while the source holds the next beat valid:
       the engine takes that beat as a frame start, it does not parse as
       VXLAN, and the rest of the frame leaves in plaintext.
     - Serious
     - The egress stage that drives ``s_axis_`` is reset with the core,
       drops the rest of the cut frame and resumes at a frame's first beat
       (Interface Datasheet section 2.3).
     - ``core_reset``
   * - DR-13
     - With one register a lane each way, a block's round trip is five
       cycles for lane 0 and three for lane 1. With 56 bytes of user data,
       C(2) and C(3) sent two cycles apart both need lane 1's return
       register in one cycle, and their partial hashes meet too.
     - Serious
     - A near lane delays its own results by two cycles, so every round trip
       is five cycles. A near lane passes the far lane's partial hash first
       and holds its own.
     - ``lengths``, lane assertions

2 Review of the Revised Plan
============================

The revised plan (classification at the outer UDP header, held lookups,
INFO commits, keystream credits and equal round trips) was reviewed again
with only the requirements, this specification and the Interface Datasheet
in view. DR-28 came from the protocol models, which also found DR-19 and
DR-24. The findings are below, in the same form.

.. list-table:: Findings on the revised plan
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - Counting ICV beats with the acceptance of the last input beat, a
       64-byte frame with a 16-byte SecTAG has its last ICV beat 34 cycles
       after its last input beat.
     - Serious
     - Latency is defined per input beat, up to the departure of the last
       output beat that carries its bytes. Inserted beats have none of their
       own (Interface Datasheet section 3.3).
     - ``workload``, ``lengths``
   * - DR-15
     - For the shortest VXLAN frame the keystream, multiply and partial-hash
       stations leave no slack for the ICV, and a held lookup makes the ICV
       two cycles late.
     - Serious
     - A lane starts a frame's first keystream block at its broadcast and
       reports it at INFO, the lookup reads its tables in the request's
       cycle, and D = 27. The ICV of every testbench frame is on time.
     - ``workload``, ``lengths``
   * - DR-16
     - A length block sent before its frame's INFO and broadcast is hashed
       with the previous frame's subkey.
     - Serious
     - Every message of a frame leaves after its INFO.
     - ``lengths``, lane assertions
   * - DR-17
     - END sent before the commit is dropped by the lanes, which then never
       free the slot, and both chains deadlock.
     - Serious
     - END follows INFO. A frame that ends before its commit has its END
       sent right after its INFO.
     - ``mismatch``
   * - DR-18
     - With ICV state kept per slot, a slot reused under back-pressure
       while an older ICV is still queued gives the older frame a wrong ICV.
     - Serious
     - The folded ICV of each frame is queued in frame order.
     - ``flow``
   * - DR-19
     - After a one-sided reset of either domain, an acknowledge of the
       interrupted request is taken for the next one, or the repeated
       request is acknowledged twice.
     - Serious
     - The core copies a caught request, does not acknowledge a request
       whose level fell, and waits 32 cycles after its reset. The staging
       register keeps its words through resets.
     - ``core_reset``, ``mgmt_reset``, the handshake model
   * - DR-20
     - The specification counted the stale rule from the lookup and the
       datasheet from the first beat.
     - Moderate
     - Both count from the first beat, and a write in that cycle counts.
     - ``registers``
   * - DR-21
     - A keystream report still in flight after END becomes a credit for
       the slot's next frame, which then receives wrong keystream.
     - Moderate
     - A lane reports nothing after END and sends its partial hash after
       its last report, over the same stations. Credits clear at the slot's
       next INFO.
     - ``mismatch``, lane assertions
   * - DR-22
     - A near lane can have two partial hashes of its own waiting behind
       two from the far lane, so a one-entry hold loses one.
     - Moderate
     - The near lane's hash stays in its sum register until sent, and the
       two-entry input queue absorbs the blocks that arrive meanwhile.
     - ``mismatch``, lane assertions
   * - DR-23
     - A committed frame that ends before the SecTAG insertion point had
       two readings.
     - Moderate
     - It leaves with no SecTAG, its lengths rewritten and the error flag
       (Interface Datasheet section 4.7).
     - ``vectors``, ``mismatch``
   * - DR-24
     - Back-to-back one-beat frames take the PN table every cycle and
       starve register access.
     - Moderate
     - A frame whose first beat is its last takes no lookup.
     - ``mixed``, the commit pipeline model
   * - DR-25
     - Up to four blocks can wait for keystream credits at once, more than a
       packer sized for the nominal wait holds.
     - Moderate
     - The packer's occupancy is part of the ``s_axis_tready`` rule.
     - ``workload``, ``flow``
   * - DR-26
     - A frame to the VXLAN port with a UDP length of 29, or an IPv4 first
       fragment of one, passed through in clear.
     - Moderate
     - Such frames are discarded.
     - ``vectors``
   * - DR-27
     - The datasheet's latency formula added stalls taken after a beat, so a
       testbench written from it flags correct behaviour.
     - Minor
     - The formula now subtracts stalls taken before the beat.
     - ``workload``
   * - DR-28
     - With the lookup held for a context slot, a VXLAN frame is
       classified before its PN and context exist.
     - Moderate
     - The lookup reads the PN and context before classification, and the
       decision keeps the attribute seen at classification. A broadcast
       held for its slot delays the commit, and the frame's beats wait at
       its insertion point.
     - the commit pipeline model (before the held broadcast), ``registers``,
       ``frame_path``

3 Review of the ICV Register
============================

The ICV register and the two lane changes of run R46 were reviewed in the
same way, with the requirements, this specification, the Interface
Datasheet and the RTL in view, by working cases through a testbench of
their own. The change itself held in every case worked. The findings are
below, two of them faults of the frame path that were already present.

.. list-table:: Findings on the ICV register
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-29
     - With back-pressure holding one ICV in the ICV register and the next
       frame's ICV complete, the specification still let the broadcast to
       that frame's slot go on.
     - Minor
     - The specification (section 3.2, item 2) holds the broadcast until
       the slot's ICV has moved.
     - ``mixed``
   * - DR-30
     - A 64-byte frame, one to three VXLAN frames cut at U + 7 to U + 15,
       then 64-byte frames, gapless with the MAC ready: the later frames
       leave up to 3 cycles behind D + j, beat latency 34.
     - Serious
     - A frame that ends in its classifying beat or the two beats after it
       is committed without a context slot (specification, section 3.2,
       item 3).
     - ``short_row`` in ``frame_path``
   * - DR-31
     - Under back-pressure, a mix with frames cut at U + 7 to U + 15: a
       frame leaves decided while its INFO waits for room, its INFO and
       END are lost, and the engine hangs.
     - Serious
     - A frame's last beat waits until its INFO is sent, and the next
       frame's last beat waits while a decision used after its frame left
       is pending (section 3.2, item 4).
     - ``short_stop`` and ``short_pressure`` in ``frame_path``
   * - DR-32
     - The comment on the keystream clock gates gives the late cancel as the
       reason for both, while the head gate's enable still has other late
       terms.
     - Minor
     - The comment names the cancels that the gates' enables leave out.
     - none (comment)
