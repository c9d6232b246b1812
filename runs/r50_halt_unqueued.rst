==========================================================================
Run R50: HALT Without a Waiting Message, and a Layout From an Empty Folder
==========================================================================

1 Fault
=======

On the RTL of run R49 a short length mismatch whose queued messages all
got their keystream in time put the frames behind it one cycle behind
D + j. The case: IPv4, IHL 5, no tag; frame A of 80 bytes with UDP length
FFF0 on an SA with an 8-byte SecTAG, which ends at I + 29 with 18 secure
bytes, keeps its SecTAG and gets no ICV (Interface Datasheet, section
4.7), then frames B, C and D of 66, 81 and 72 bytes on the 8-byte, 16-byte
and 8-byte SecTAG SAs. The source is gapless and the MAC ready. B's first
ICV beat left at cycle 68 instead of 67, after a gap in the output, and
every later beat stayed one cycle behind.

The ``halt_unqueued`` run was written for it from the Interface Datasheet
(sections 3.3, 4.7 and 7.2). It cuts A after 17 or 18 secure bytes, and
after 1, 16, 19 and 32 to bound the range, each first and behind five
leads, 36 streams, and it also checks that every output beat leaves one
cycle after the one before it. With the testbench of commit c5dc65b on
the RTL of commit 5c877ca it fails:

::

   halt_unqueued: 222 frames checked, worst beat latency 32 cycles, 60 misses
   BENCH FAIL 60 misses, the first: frame 1 (vxlan ipv4 ihl 5 secure 4,
     sa 69, 66 bytes) output beat 18 left 46 cycles after the first beat
     was accepted, expected 45

The 12 streams with A cut after 17 or 18 secure bytes, behind every lead,
missed (five misses each: the late ICV beat, a two-cycle output gap, and
the first beats of C, D and the closing frame). The 24 others passed.

2 Cause and Repair
==================

A's end was found while its AAD_MASK for lane 1 and two DATA blocks were
queued in the frame partition's message order. The HALT was held until a
cycle in which the order's head waited for keystream, but every queued
message got its keystream report in time, so none waited. A's END cleared
the held HALT as it left, and no HALT was sent. The lanes went on making
A's blocks 5 to 8 until the ENDs reached them, which was after B's
broadcast had arrived. Lane 1 started B's tag mask two cycles late, so B's ICV
left one cycle late.

A held HALT now takes both chains in the cycle after the frame's end is
found whenever the order holds messages, and the order's head holds for
that cycle (``send``, ``order_out`` and ``send_frees`` are gated with
``halt_go``, which comes from registers only). The END is pushed in the
HALT's own cycle, so the order is never empty while a HALT is held. The
clear on the END's departure could no longer happen and is gone, and an
assertion checks a held HALT against an empty order. The RTL is frozen at
commit 695dda5. The lane and the top's own RTL are unchanged.

3 Runs on the Repaired RTL
==========================

The bench runs were built with Verilator outside the bench check, once
without and once with the RTL's assertions, on commit c5dc65b's testbench.

.. table:: Runs on the RTL of commit 695dda5

   ============== ====== ==================================================
   Run            Frames Result
   ============== ====== ==================================================
   halt_unqueued  222    0 cycles behind D + j, no output gap, worst beat
                         latency 31, 0 stall cycles beyond the inserted
                         beats in each of the 36 streams
   frame_path     7,162  0 misses, worst beat latency 31
   ============== ====== ==================================================

The other eleven bench runs (workload, flow, lengths, mismatch, mixed,
vectors, registers, collisions and the three resets) pass, the workload
with throughput 1000, 0 extra stall cycles and a worst beat latency of 31.
With the assertions compiled in, ``halt_unqueued``, ``frame_path``,
``mixed``, ``core_reset`` and ``both_reset`` pass with no assertion firing,
the new one on a held HALT with an empty order included.

The function checks of the sign-off command on commit c5dc65b, one at
each level beside the layouts below, pass with the figures of Test Plan,
section 5.

.. table:: Function checks of run R50

   ========== ======= ======== ============ ============ ===============
   Level      Lines   Branches Mutants, all Control      Bench time (s)
   ========== ======= ======== ============ ============ ===============
   mse_lane   95.9%   98.7%    26 of 30     17 of 20     28.2
   mse_frame  99.6%   98.9%    29 of 30     18 of 20     37.7
   mse_tx     98.5%   98.9%    29 of 30     19 of 20     36.2
   ========== ======= ======== ============ ============ ===============

The frame partition's surviving mutants are the return buffer's index two
entries ahead (bit 1 stuck at 0), one keystream credit count bit stuck at
1 and the lookup's block count loaded at every classification, all three
survivors before. A mutant that holds a HALT for a frame whose messages
are not queued, like a survivor of run R49, is now caught by
``frame_path``. The clear of a held HALT by an END, whose mutant survived
in run R49, is no longer in the RTL. The bench times were measured with
more threads running than the machine has cores, against the limit of 40
s.

4 Layout
========

Run R50 builds commit 695dda5 with ``make`` from an empty build folder on
a new machine, the lane with ``make signoff-mse_lane`` and the frame
partition with ``make layout-mse_frame`` side by side from 15:31 and 15:58
on 2026-12-31, at 5 and 10 threads. The flow's readings (SS setup, FF
hold) are listed below.

.. table:: Run R50, the flow's readings

   ========== ============ ============ ============ =========== ==========
   Level      Stage        Setup (ps)   TNS (ps)     Hold (ps)   Overflow
   ========== ============ ============ ============ =========== ==========
   mse_lane   placement    -2.8         -20.3        n/a         n/a
   mse_lane   tree         +15.7        0            +3.2        n/a
   mse_lane   global route +2.4         0            +3.8        0
   mse_lane   routed       -0.1         -0.1         +0.6        n/a
   mse_lane   ECO          +0.4         0            +5.0        n/a
   mse_frame  placement    +16.9        0            n/a         n/a
   mse_frame  tree         +11.2        0            +3.7        n/a
   mse_frame  global route -39.2        -833.1       -3.7        0
   mse_frame  routed       -62.8        -3,156.8     -3.2        n/a
   mse_frame  ECO          +0.9         0            +6.8        n/a
   ========== ============ ============ ============ =========== ==========

Every detailed routing ended with 0 violations. The lane's readings equal
run R49's at every stage, its ECO round included, so with the same inputs
and 5 threads its detailed route and its ECO round repeat on a new
machine. The frame partition's readings follow run R47's (global route
-39.7 ps, routed -77.2 ps, first ECO round +11.9 ps).

Each ECO round routes every net again from the guides. Beside the other
runs (the function checks and a CI dry run, more threads than cores at
times), the lane's detailed route took 2 h and its ECO round
2 h, and the frame partition's detailed route 1 h 42 min and its first ECO
round 1 h 36 min. The frame partition's second ECO round was running,
and its third round, its views and the top had not started, when the
figures of this record were taken.

The lane was then signed off with ``make signoff-mse_lane`` (the sign-off
command with ``--record``). It passed every check (SIGNOFF PASS) with
+1.1 ps of setup at SS and +5.0 ps of hold at FF, 0.288% of IR drop, 28.4 ps
of port register skew and 36.7 ps of clock slew, 30,365 synthesized cells
and a die of 7,492.5 um2. Every figure that it wrote to
``runs/signoff.csv`` equals run R49's, so the file is unchanged.

.. table:: Run R50, sign-off of the lane

   ========== ============ =========== ============ =========== ==========
   Level      Setup (ps)   Hold (ps)   Synth cells  Die (um2)   ECO rounds
   ========== ============ =========== ============ =========== ==========
   mse_lane   +1.1         +5.0        30,365       7,492.5     1
   ========== ============ =========== ============ =========== ==========

5 Not Run
=========

The frame partition's second and third ECO rounds, its GDS and views,
the top's layout, the sign-off of the frame partition and the top, flat
timing, the own checks and the hand-off views were not run on commit
695dda5. The signed-off set stays run R49, on the RTL of commit a74c806,
which does not contain the HALT change. The Integration Notes keep the
figures of run R40.
