================================================================
Run R35: Frame Partition's Third ECO Round Again, Top Scan Ports
================================================================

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
- the lane as R33 made it (its flow then had no fanout limit in its ECO
  round), signed off again in the main checkout so that ``lock`` compared
  the specification's limits and the row went into ``runs/signoff.csv``
  (SIGNOFF PASS mse_lane, 26 checks, the figures of R33).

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

The top was rebuilt from synthesis on the frame partition's new views and
run R33's lane views, at 14 threads (1 h 30 min to GDS). After stitching,
the ports of its own chains moved under their first and last flops::

    scan_stitch: scan_out[12] at x = 44.988 um, under u_context.bc_iv\[85\]$_DFF_P_
    scan_stitch: scan_in[13] at x = 108.348 um, under u_context.read_pn\[4\]$_DFFE_PP_
    scan_stitch: scan_out[15] at x = 147.948 um, under u_reg_mgmt.reg_rdata\[16\]$_DFFE_PP_

The flow's readings, with the frame partition's clock pin at 90 ps of
setup uncertainty (65 ps above the SDC's) up to the second ECO round,
were as follows.

.. table:: Run R35, top

   ================== ============ ============ ===================================
   Stage              Setup (ps)   Hold (ps)    Note
   ================== ============ ============ ===================================
   Placement          +13.0        n/a          R33 +3.0
   Tree, repaired     -24.1        +12.8        TNS -82.6 ps, 2,617 hold buffers
   Global route       +0.9         +3.4         after repair, no overflow; R33
                                                -18.8 ps
   Routed, extracted  +21.1        +2.8         router 0 violations
   ECO 1              +20.8        +4.6         9 channel repeaters, 4 delay
                                                buffers out of the lanes' lines,
                                                24 slew buffers, 2 hold buffers
   ECO 2              +19.9        +4.5         4 cells resized
   ECO 3, fast alone  n/a          +4.5         no hold repair needed at 4 ps
   Final report       +49.8        +4.5         the SDC alone, both corners
   ================== ============ ============ ===================================

Sign-off passed every check (SIGNOFF PASS mse_tx, 29 checks, with the
lane's R33 layout and the frame partition's R35 layout signed off beside
it, recorded in ``runs/signoff.csv``). The three pending rows of run R33
(``mse_tx:slack``, ``mse_tx:electrical``, ``mse_tx:levels``) were removed
after its first run, which passed those checks and failed on the rows
alone. Against run R32 it reads as below.

.. table:: Top sign-off, runs R32 and R35

   ============================ ============ ============
   Figure                       R32          R35
   ============================ ============ ============
   Setup, SS, func              +43.4 ps     +49.8 ps
   Hold, FF, func and shift     +7.6 ps      +8.4 ps
   Setup, SS, shift             +321.5 ps    +393.5 ps
   Clock slew, TT               38.7 ps      39.5 ps
   Port register skew, clk      14.6 ps      24.5 ps
   Port register skew, mgmt_clk 29.7 ps      35.7 ps
   Static IR drop, VDD and VSS  1.12, 1.19%  1.01, 1.07%
   Worst slew                   282.6 ps     under 320 ps
   Placed cells                 n/a          11,337
   ============================ ============ ============

The worst hold paths at FF are the frame inputs ``s_axis_tvalid`` (+8.4
ps) and ``s_axis_tkeep[1]`` (+12.1 ps). The chain ports' wires left no
slew or output miss.

5 Flat timing and the project's checks
======================================

``scripts/flat_timing.sh`` on the three routed levels (the lane of R33, the
frame partition and top of R35) fails in one of its four sessions::

    Corner Mode   Status            Setup WNS    Setup TNS   Hold WNS
    slow   func   FAIL                   -3.2         -4.2       19.3
    slow   shift  PASS                  393.5          0.0       19.3
    fast   func   PASS                  126.1          0.0        2.9
    fast   shift  PASS                  568.5          0.0        2.9

The miss is ``s_axis_tlast`` into ``u_frame/u_ingress/take_ready``. Its port
buffer ``input4754`` stands at the west edge (x = 1.2 um, y = 211.4 um)
and drives the frame partition's pin 147 um away with no repeater: the
placement stage had put ``port_repeater_36`` halfway (the net still runs
through it in ``3_3_place.v``), and the repair after the tree or after
global routing, each of which reports one buffer taken out (RSZ-0059),
took it out. The frame partition's first buffer then took 104.2 ps at SS
with the wire. The scan flush, the four-state simulation, the latency
and throughput bench on the routed netlists (31 cycles, 1000 permille),
SLVT share (0.60% in all), utilization, channels, clock latency and IR
drop (summed 1.583% VDD, 1.641% VSS) pass.

A fourth ECO round was tried on the third round's database with a script
that put back a repeater halfway on each frame input whose port buffer
drove a partition pin directly (it found ``s_axis_tlast``, 147.1 um). The
faster wire broke hold at the frame pin in the round's reading, its hold
repair put a BUFx2 (35.5 ps at SS) ahead of the port buffer and still
fell short (RSZ-0064), and after the round's reroute sign-off's slack
check read +38.0 ps and +8.4 ps while flat setup went to -22.2 ps (TNS
-90.1 ps). The round and its script
were dropped, and the top was finished again from the third round's
database, which sign-off passed again. The top's setup repair after the
tree and on global route parasitics now keeps every buffer
(``REPAIR_KEEP_BUFFERS``), the port repeaters with them. A trial of the
tree stage on R35's placement ran its setup repair with it (27 cells
resized, no buffer taken out); no run has taken it to GDS.

6 Open
======

- Flat timing: -3.2 ps at SS on ``s_axis_tlast`` into the frame partition
  (``signoff/pending`` holds no row for it, since it is the project's own
  check; it stands in the README's open items).
- The flow of the present commit, with the top's buffers kept, has not
  run from a clean checkout; R35 is a resumed build.


