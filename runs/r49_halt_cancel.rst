============================================================
Run R49: HALT Cancel of a Frame's Last Block, and Its Layout
============================================================

1 Fault
=======

On the RTL of run R48 a short length mismatch that keeps its SecTAG put
the frames behind it one cycle behind D + j. The case: IPv4, IHL 5, no
tag; a 64-byte frame A (2 secure bytes) on an SA with an 8-byte SecTAG,
then a 64-byte frame B with UDP length 88 on an SA with a 16-byte SecTAG,
which ends at I + 13 with 2 secure bytes, keeps its SecTAG and gets no ICV
(Interface Datasheet, section 4.7), then 64-byte frames like A. The
source is gapless and the MAC ready. C's first ICV beat left a cycle late,
after a gap in the output, and every later frame stayed one cycle behind.

The ``halt_row`` run was written for it from the Interface Datasheet
(sections 3.3, 4.7 and 7.2). It sends a frame of 2 or 124 secure bytes,
one to five frames of 63 or 64 bytes with UDP length 76, 77, 88, 100,
113, 127, 140 or 141 on the two SAs in turn, and three 64-byte frames,
160 streams. With the testbench of commit a74c806 on the RTL of commit
f527886 it fails:

::

   halt_row: 1280 frames checked, worst beat latency 32 cycles, 288 misses
   BENCH FAIL 288 misses, the first: frame 14 (vxlan ipv4 ihl 5 secure 2,
     sa 67, 64 bytes) output beat 18 left 46 cycles after the first beat
     was accepted, expected 45

72 of the 160 streams were one cycle behind D + j: every stream with one,
three or five cut frames and a UDP length of 77 to 140, for both lead
frames and both lengths. UDP lengths 76 and 141, and rows of two and
four, stayed on time.

2 Cause and Repair
==================

Lane 1 makes B's tag mask (counter 1) and B's counter 5, its last block
by the UDP length. A lane's frame leaves its commit queue as its last
block starts, and the counter is reset. B's HALT came in the next cycle
with position 2. The HALT was taken only for the lane's current frame,
and the cancel took the running block's number from the counter, so the
block ran on until B's END and delayed C's tag mask in lane 1 by two
cycles.

The lane now keeps the number of the block in the AES unit in a register
that is loaded at the block's start, and a HALT cancels the running block
whenever its slot tag is the HALT's and its number lies beyond the HALT's
position, whether or not its frame is still queued, in every lane and for
both slots. A slot is written again only after its frame's END, so a
running block of the HALT's slot belongs to the halted frame, unless it
is a speculative block that no commit has reached, which the cancel
leaves alone. The subtractor that gave the running block's number from
the counter is gone. The RTL is frozen at commit a74c806, whose lane
synthesizes to 30,365 cells (R48: 30,455). The frame partition and the
top's own RTL are unchanged.

3 Runs on the Repaired RTL
==========================

Each run started alone with Verilator at -O1 (outside the bench check).

.. table:: Runs on the RTL of commit a74c806

   ============== ====== ==================================================
   Run            Frames Result
   ============== ====== ==================================================
   halt_row       1,280  0 cycles behind D + j, worst beat latency 31, 0
                         stall cycles beyond the inserted beats in each of
                         the 160 streams
   short_row      3,780  0 misses, worst beat latency 31
   short_stop     96     0 misses
   short_pressure 400    0 misses, no hang, seeds 1 to 8
   frame_path     6,940  0 misses, worst beat latency 31
   ============== ====== ==================================================

The other bench runs (workload, flow, lengths, latency, mismatch, mixed,
vectors, registers, collisions and the three resets) pass. The function
checks of the sign-off command on commit a74c806, one at each level, pass
with the coverage and mutant figures of Test Plan, section 5: lane 95.9%
lines, 98.7% branches, 26 of 30 and 17 of 20 mutants; frame partition
99.6%, 98.9%, 28 of 30, 17 of 20; top 98.5%, 98.9%, 29 of 30, 19 of 20;
worst beat latency 31, throughput 1000, 0 extra stall cycles. The top's
draw held a mutant with the new cancel stuck at 1, which the workload run
catches. The one control mutant that survives at the top is a lane's HALT
never taken for its current frame. At the frame partition, the inserter's
END wait for a decision used after its frame left stuck at 1, a survivor
in run R48, was proved equivalent by the mutant check.

4 Layout
========

Run R49 is one ``make -j3 signoff`` in a fresh clone of commit a74c806
with an empty HOME, started at 03:50 on 2026-12-31. Its build folder is a
copy of run R48's. Every stage input has a content stamp, so the frame
partition, whose RTL, constraints and flow are unchanged, kept run R48's
layout and views, and the lane and the top were built again from
synthesis.

The lane's readings are in the runs table. Its routed reading was
-0.1 ps of setup with +0.6 ps of hold, and its one ECO round read +0.4 ps
with +5.0 ps of hold and 0 routing violations. Global routing ended
without overflow.

.. table:: Run R49, sign-off of the partitions

   ========== ============ =========== ============ =========== ==========
   Level      Setup (ps)   Hold (ps)   Synth cells  Die (um2)   ECO rounds
   ========== ============ =========== ============ =========== ==========
   mse_lane   +1.1         +5.0        30,365       7,492.5     1
   mse_frame  +11.7        +7.5        47,539       15,430.1    3
   ========== ============ =========== ============ =========== ==========

Both levels passed every check of the sign-off command (SIGNOFF PASS) on
the testbench of commit a74c806, and ``runs/signoff.csv`` holds their
recorded figures. The frame partition's figures equal run R48's, its
layout being the same.

The top's second ECO round stopped with "invalid command name NULL". The
round's trunk flop step, which gives a flop hung on a clock trunk with
more than 60 ps of clock slew a buffer of its own, had named its first
new buffer ``trunk_flop_0``, which the first round had already made for
one of six such flops on the ``mgmt_clk`` trunk, so the buffer was never
created. No earlier run had needed the step in two rounds. The step's
names now go on from those of earlier rounds, as the channel repeaters'
do (commit aefe495). The first ECO round's optional steps (channel
repeaters, port skew, block rebalance), which only the top takes, became
inputs of the top's first round alone, so the partitions' ECO rounds,
whose inputs were unchanged, were not redone. The top was run again from
its first ECO round with ``make layout-mse_tx``, then signed off with the
sign-off command and the own checks (``make own-checks``), one after the
other.

.. table:: Run R49, sign-off of the top

   ========== ============ =========== ============ =========== ==========
   Level      Setup (ps)   Hold (ps)   Synth cells  Die (um2)   ECO rounds
   ========== ============ =========== ============ =========== ==========
   mse_tx     +18.3        +7.1        5,510        118,336     3
   ========== ============ =========== ============ =========== ==========

The top's readings, with the frame pin's 65 ps, were +6.5 ps after
placement, -32.0 ps after the tree (hold +14.6 ps), -3.8 ps after global
routing (hold +15.0 ps, no overflow) and +15.7 ps with -0.1 ps of hold
after detailed routing. Its ECO rounds read +18.9 ps with +0.3 ps of hold,
+16.5 ps with +7.9 ps, and in the fast corner's session +7.1 ps of hold,
each with 0 routing violations. The first round, run again after the fix,
read the same as before it. Sign-off passed every check (SIGNOFF PASS),
with +18.3 ps of setup at SS and +7.1 ps of hold at FF; its rows in
``runs/signoff.csv`` are this run's. The top's clock slew at typical was
56.7 ps against 60 ps, on the ``mgmt_clk`` register port flops.

The own checks (``make own-checks``) passed: scan flush of every level's
final netlist, the four-state simulation (9,886 core cycles, 0 unknown
values), the workload on the routed netlists (throughput 1000, 0 extra
stall cycles, worst beat latency 31), SLVT share (all levels 0.64%),
starting utilization (lane 57.80%, frame 51.99%), channels, clock latency,
the IR drop split (VDD 1.551%, VSS 1.497% in all) and flat timing:

.. table:: Run R49, flat timing

   ======== ====== ============ ==========
   Corner   Mode   Setup (ps)   Hold (ps)
   ======== ====== ============ ==========
   SS       func   +7.4         +22.8
   SS       shift  +388.4       +22.8
   FF       func   +166.1       +5.4
   FF       shift  +562.3       +5.4
   ======== ====== ============ ==========

In these own checks the clock latency report read the functional mode
at the slow corner in all four of its runs for each level, since the
flow's ``-run`` target drops the variables of its caller's environment
(``PHYS_MODE``, ``PHYS_CORNER``, ``PHYS_STAGE``). They now go on the
flow's command line, and the report alone was run again on these
layouts (``make -f scripts/Makefile.phys clock-latency``), reading both
modes at both corners. ``make handoff`` wrote the hand-off
views of every level from these databases and read every view back.
