=====================================================
Run R48: Commit Without a Slot, and Its Layout
=====================================================

1 Faults
========

Two faults of the frame path remained on the RTL of run R47, both seen
with VXLAN frames cut before their SecTAG (UDP length 88, last byte at
U + 7 to I + 11). The runs below were written for them from the Interface
Datasheet and failed on that RTL (commit 8331156) as listed.

.. table:: Runs on the RTL of commit 8331156

   ============== ============================================================
   Run            Result
   ============== ============================================================
   short_stop     The lane assertion on a commit that meets a speculative
                  block of the other slot fires in lane 1 at 6.3 us, in the
                  first case, and the run stops
   short_pressure The inserter's "second frame left ahead of its decision"
                  fires at 16.2 us (seed 1, with ends from U + 7 to U + 15),
                  and the run stops
   short_row      1,890 frames, 72 misses: frames up to 3 cycles behind
                  D + j, beat latency 34, and 1 stall cycle behind two cut
                  frames (ends U + 13 and U + 7 after a 64-byte frame)
   ============== ============================================================

The first lines of ``short_row`` were these.

::

   TIMING MISS frame 3 (vxlan ipv4 ihl 5 secure 2, sa 62, 64 bytes) beat
     latency 34 cycles, bound 32 (test short_row, cycle 7415)
   STALL MISS ipv4 ihl 5, 2 frames ending at U + 13 U + 7: input refused 1
     cycles beyond the 20 inserted beats (test short_row, cycle 13554)

2 Causes and Repair
===================

A cut frame carries no secure data, yet its commit took a context slot and
waited for its broadcast. Behind a 64-byte frame, two cut frames in a row
needed a third slot within about 45 cycles, so the second one's broadcast
was held, its decision waited, and the next frame's first beat was held at
the input. The ingress now tells the lookup when the classified frame ends
in its classifying beat or in the two beats after it. Every such end lies
ahead of the SecTAG point. The encrypted decision waits one cycle after
classification for that end, and such a frame is committed without a slot
(``RESOLVE_BARE``). It waits for no broadcast, sends no INFO or END, leaves
the context tag alone and gets no ICV, while its PN is still used and
written back and it counts as ENCRYPTED. The egress gives it the outer
length rewrite and the error flag of datasheet section 4.7.

A cut frame leaves the inserter without waiting for its decision. When its
encrypt decision came while its INFO waited behind the previous frame's
messages, its last beat cleared the decision, so neither INFO nor END was
sent and its slot was never released. The inserter now holds a frame's
last beat until the INFO of its decision is sent, and holds the next
frame's last beat while a decision used after its frame left is pending.
Such a decision is done only once its own INFO is sent. A new assertion
fires if an encrypted decision is dropped before its INFO.

The repair added 225 cells to the frame partition (47,542 against R47's
47,317). The lane changed only in a comment, and its synthesis, placement
and routing came out as in run R47.

3 Runs on the Repaired RTL
==========================

The RTL is frozen at commit 21d20da. The three runs are part of
``frame_path``, and with ``short_row`` extended to lead with a frame of
124 secure bytes and ``short_pressure`` drawing ends up to I + 11 they give
the results below, each started alone.

.. table:: Runs on the RTL of commit 21d20da

   ============== ====== ==================================================
   Run            Frames Result
   ============== ====== ==================================================
   short_stop     96     0 misses in twelve cases
   short_pressure 400    0 misses, no hang, seeds 1 to 8
   short_row      3,780  0 cycles behind D + j, worst beat latency 31, 0
                         stall cycles beyond the inserted beats in each of
                         the 630 streams
   frame_path     5,660  0 misses, worst beat latency 31
   ============== ====== ==================================================

The other eleven bench runs pass unchanged. The function checks of the
sign-off command on commit 21d20da, each level alone, gave the coverage and
mutant figures of Test Plan, section 5. The branches that no run reached at
the frame partition were a full message queue, the INFO of a frame that
left ahead of its decision, and a lookup request that meets a busy record.
The wider ends of ``short_pressure`` and eight ``short_stop`` cases meant
to hold a cut frame's broadcast were added for the last two, and they
pass, but the coverage check still finds both unreached, and the
inserter's END wait for such a frame survives as a control mutant (Test
Plan, section 5). A probe of the lookup and inserter in those cases showed
why: every cut frame was decided bare one cycle after its classification,
since the ingress runs up to four beats ahead and its end was already
seen, and no broadcast was held. A frame that holds a slot is decided
before its end and leaves decided, so the INFO of a frame that left ahead
of its decision is no longer reachable. The four-state simulation passed on the
repaired RTL once the lookup's check register was declared ahead of its
use.

The commit model was brought up to the present lookup (MSE-TX Protocol
Models), with a bare frame that is decided without a slot. It passes with
747,348 states, and each of three new seeded faults is reported.

4 Layout
========

Run R48 is one ``make -j3 signoff`` in a fresh clone of commit 21d20da
with an empty build folder and an empty HOME, started at 16:37. The clone
was moved on to later commits while it ran, which changed only the
testbench and documents, so the layout is of the frozen RTL throughout.
The lane's sign-off first ran on the testbench of commit 32949df and was
run again alone (``make signoff-mse_lane``) on that of commit 235946c, and
the frame partition's sign-off ran on that of commit 235946c. The flow's
readings are in the runs table.

.. table:: Run R48, sign-off of the partitions

   ========== ============ =========== ============ =========== ==========
   Level      Setup (ps)   Hold (ps)   Synth cells  Die (um2)   ECO rounds
   ========== ============ =========== ============ =========== ==========
   mse_lane   +2.2         +5.8        30,455       7,492.5     1
   mse_frame  +11.7        +7.5        47,539       15,430.1    3
   ========== ============ =========== ============ =========== ==========

Both levels passed every check of the sign-off command (SIGNOFF PASS), and
``runs/signoff.csv`` holds their recorded figures. The lane's synthesis,
placement, trees, routing and ECO round read exactly as in run R47, since
its RTL changed only in a comment. The frame partition's routed reading
was -59.5 ps (R47 -77.2 ps), and its three ECO rounds read +8.8, +15.1 and
+11.9 ps of setup with at least +6.1 ps of hold, with 0 routing violations
after each. Global routing ended without overflow at both levels.

The top stands as in run R47 (same partition outlines and positions). Its
readings were +4.7 ps after placement, -22.9 ps after the tree (hold
+13.0 ps), +1.4 ps after global routing (hold +15.0 ps) and +22.1 ps,
-3.6 ps of hold, after detailed routing, all with the frame pin's 65 ps.
Its first two ECO rounds read +24.8 ps setup with +7.3 ps hold, and
+20.2 ps with +8.4 ps, with 0 routing violations. The third round (hold, in
the fast corner's session) was still running when the session's stop
ended the run, so the top, the own checks and flat timing of this RTL were
never signed off. Run R49 takes the frame partition of this run, with its
stage databases, into the layout of the next RTL.
