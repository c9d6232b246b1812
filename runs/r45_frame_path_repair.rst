=============================================
Run R45: Frame Path Repair, RTL and Testbench
=============================================

1 Faults
========

Four faults of the frame path were found at the top-level ports, on the
RTL frozen at commit 901dd1f. A testbench run was written for each from the
Interface Datasheet, before the repair, and each failed there as below.
The ``latency`` run, a listed miss until then, failed in the same way as
the second fault.

.. table:: Runs on the RTL of commit 901dd1f

   ============ ====== ====== ===================================================
   Run          Frames Misses Result
   ============ ====== ====== ===================================================
   valid_change 10     20     The third frame is lost in all five cases and
                              counted as DISCARDED
   short_stream 553    1,178  141 stall cycles beyond the 600 inserted beats in
                              each stream of 100 64-byte frames, mostly 6 cycles
                              at beat 3, up to 15 cycles behind D + j, worst
                              beat latency 39
   short_end    116    92     1 or 2 stall cycles at beat 3 of the frame after
                              one that ends at U + 7 to U + 13
   mismatch_row 120    131    Lag behind D + j of 2, 8, 11, 15 and 22 cycles
                              for n = 1 to 5 mismatched frames in a row, worst
                              beat latency 51
   latency      36     39     Frames 2 cycles behind D + j, beat latency 33
   ============ ====== ====== ===================================================

The first lines of the first two runs were these.

::

   FRAME MISS MAC stopped at cycle 5, VALID cleared and set again: frame 2
     (vxlan ipv4 ihl 5 secure 1295, sa b0, 1357 bytes) never left m_axis_,
     expected encrypted with PN 00000003fffffffe after 00000003fffffffd
   STALL MISS s_axis_tready low for 6 cycles at beat 3 of frame 5 (vxlan
     ipv4 ihl 5 secure 2, sa 21, 64 bytes), with no inserted beat or lookup
     due

2 Causes and Repair
===================

A context slot stayed busy from a frame's commit until its last beat had
left ``m_axis_``, because the slot's ICV was read at departure. For a
22-cycle frame that is about 50 cycles, so the third frame's lookup waited
for a slot. The waiting lookup also kept watching VALID and read it at its
late decision, which lost the frame of the first fault. The fold now writes
each frame's ICV into an eight-entry queue once its last partial hash has
arrived, which frees the slot, and the output merge takes the ICV from the
queue's head. The lookup reads the tables at the request, freezes the
attribute at classification and writes the PN back in that cycle. A
broadcast to a slot that is still hashing is held in the top's broadcast
register, and the commit waits for it.

The inserter waited for the decision at the last beat of every VXLAN frame,
so a frame that ends at or just after its classifying beat filled the
ingress queue behind it. It now waits only from the insertion point on.

A lane made keystream for a short mismatched frame up to its UDP length
until END arrived, behind the frame's last DATA, so the next frame's first
block started at its INFO, five cycles late, and each further such frame
added its own delay. The frame partition now sends HALT with the last block
position sent, ahead of the queued messages, and the lane stops there. Two
one-cycle losses behind the ``latency`` miss went as well: a lane whose
speculative block is dropped by a new broadcast restarts in the same cycle,
and a frame's LEN block is sent ahead of its last DATA block, which can wait
for keystream.

3 Results
=========

The runs were merged into one bench run, ``frame_path``, since the sign-off
bench takes twelve runs at most, and a run ``attributes`` was added to it
for a surviving mutant on the SA attribute select (section 4). On the
repaired RTL every run of the bench check passes.

.. table:: Runs on the repaired RTL

   ============ =============================================================
   Run          Result
   ============ =============================================================
   workload     latency 31, throughput 1000, extra stall cycles 0
   valid_change The third frame leaves encrypted in all five cases
   short_stream 0 cycles behind D + j, worst beat latency 31, 0 stall cycles
                beyond the inserted beats
   short_end    0 stall cycles, worst beat latency 27
   mismatch_row 0 cycles behind D + j for n = 1 to 5, worst beat latency 31
   latency      0 misses, worst beat latency 31
   ============ =============================================================

A probe outside the testbench forced the broadcast hold over a frame's
classification in four variants (no write, VALID cleared and set, the SA's
rows rewritten with a new key and PN, VALID left cleared). The frame left
as decided at classification, with the old key, and the PN written by
software was kept. No testbench run reaches the hold unforced.

The synthesized sizes of the repaired RTL are below (before scan).

.. table:: Synthesized cells

   ========== ================ ========
   Level      Commit 901dd1f   Repaired
   ========== ================ ========
   mse_frame  47,028           53,843
   mse_lane   30,168           30,409
   ========== ================ ========

4 Coverage and Mutants
======================

The first mutant run on the repaired RTL caught 25 of 30 drawn mutants in
the frame partition, under the bar of 26. The new runs were then outside
the partitions' run lists (``designs/``) and the sign-off bench's limit of
twelve runs, so they were merged into ``frame_path`` and listed for every
level. The survivor on bit 5 (SCB) of one group's term in the attribute
select still stood, because the ``attributes`` run first used other
entries than 0 of each group, and a stage of the group's OR stuck at 0
hides only the entries before it. With entries 0 and 8 it is caught. The figures are below.

.. table:: Coverage and mutants on the repaired RTL

   ========= ======= ======== ============ ============
   Level     Lines   Branches Mutants, all Control
   ========= ======= ======== ============ ============
   mse_lane  95.9%   98.7%    26 of 30     17 of 20
   mse_frame 99.8%   99.1%    26 of 30     17 of 20
   mse_tx    98.6%   99.0%    29 of 30     18 of 20
   ========= ======= ======== ============ ============

The surviving mutants are listed in the Test Plan, section 5. One of them
inverts a slot's hash-done register and survives because no run holds a
broadcast for a slot that is still hashing.

5 Not Checked
=============

The repaired RTL has not been laid out, so its timing is unknown. At the
frame partition's starting utilization of 52% its outline would grow by
about the share of its new cells, past the specification's die area goal
(16,023.6 um2), which run R44 already misses by 74 um2 on the RTL of commit
901dd1f. The path from the queue's count when a short frame leaves before
its hashes close was never reached.
