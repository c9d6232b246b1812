===================================================================
Run R35: Frame Partition's Third ECO Round Again, Top with Scan Ports
under Their Chains
===================================================================

1 Run
=====

Run R35 is no clean-checkout run. It starts from a copy of run R33's
build folder, checked out at the commits that followed R33's findings,
and redoes only what those commits changed:

- the frame partition's third ECO round, on R33's second-round database,
  with the hold repair's fanout limit (``HOLD_FANOUT_MAX`` = 16, eco.tcl)
  and 20 ps of setup in hand (``ECO_SETUP_MARGIN``), then its finish, GDS,
  views and final report (commit 5a7fe7d). The first two rounds were held
  as R33 made them (``make -o`` on their databases), although the new
  eco.tcl would redo them;
- the top from synthesis on, on the new frame views, with the ports of its
  own chains moved under their chains' first and last flops and the third
  ECO round's hold margin at 4 ps (commit 4936fdd), at 14 threads (commit
  d15aa82);
- the lane as R33 made it and signed it off (its flow then had no fanout
  limit in its ECO round).

2 Frame partition
=================

.. table:: Run R35, frame partition, third ECO round

   ================== ============ ============ ===================================
   Stage              Setup (ps)   Hold (ps)    Note
   ================== ============ ============ ===================================
   R33 ECO 2, read    +0.7         +2.3         the round's own extraction of R33's
   again                                        second-round database
   ECO 3, estimate    +10.1        +4.0         108 cells resized (18 up, 90 VT),
                                                3 slew buffers, 24 hold buffers;
                                                1,078 nets of more than 16 loads
                                                left to the hold repair's branches
   ECO 3, extracted   +7.1         +3.8         router 0 violations, 37 min
   ================== ============ ============ ===================================

The repair could not reach its 20 ps (RSZ-0062: 248 endpoints under the
margin, sizing and threshold swaps only), and the routed result kept 7.1
of its 10.1 ps. R33's third round on the same database, with 8 ps in hand
and no fanout limit, had read +8.2 ps as its estimate and -2.7 ps routed.

Sign-off passed every check (SIGNOFF PASS mse_frame, 27 checks, recorded
in ``runs/signoff.csv``). Against run R29, the frame partition's last
signed-off layout, it reads as below.

.. table:: Frame partition sign-off, runs R29 and R35

   ============================ ============ ============
   Figure                       R29          R35
   ============================ ============ ============
   Setup, SS, func              +5.2 ps      +7.1 ps
   Hold, FF, func and shift     +3.0 ps      +3.9 ps
   Setup, SS, shift             +2.09 ns     +2.11 ns
   Clock slew, TT               17.5 ps      17.2 ps
   Port register skew           28.5 ps      32.1 ps
   Static IR drop               0.58%        0.58%
   Placed cells                 n/a          55,512
   Cell area                    7,610.7 um2  7,612.9 um2
   Power                        40.87 mW     40.90 mW
   ============================ ============ ============

Its first run failed on the pending row ``mse_frame:slack`` alone
("nothing fails under the pending row: remove the row"); the row was
removed and the run repeated.

3 Wires kept through an ECO round: tried and dropped
====================================================

Every ECO round destroys every signal wire and routes the whole level
again from its guides, which moves every net's parasitics a little (runs
R33 and R34). A variant of eco.tcl was tried that destroys only the wires
of the nets that the round changed (a net whose pins changed, or one on a
new, resized or moved cell), on R33's second-round database of the frame
partition: the round found 88 of 56,639 nets changed, all of them already
without wires. The detailed router (OpenROAD 26Q2) then took the kept
wires as initial routing and worked in its incremental mode, but its
first iteration ended with 2,770,285 violations and 11,372 nets reported
as "pin not visited". The same database routed with no change at all
had 10 violations at 70% of that iteration, where it was stopped, and 4
at 40% after the round's placement and global routing steps without the
repair. The variant was dropped, and the rounds keep
routing every net again; the frame partition's margin above stands in
for the routing's spread.

4 Top
=====

The top's layout on the new frame views was still running when this
section was written.

