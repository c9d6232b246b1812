=========================================================================
Runs R36 and R37: Clean-Checkout Build, Slow Net Split and Repeater Names
=========================================================================

1 Run
=====

Run R36 is ``make -j3 signoff`` in a fresh clone of commit a7143ee with an
empty build folder, at the per-level thread counts of the top Makefile
(lane 5, frame partition 10, top 14). It started at 07:07; the lane's
layout and sign-off were done at 09:00, the frame partition's layout at
09:55 and its sign-off at 10:05, and the top stopped at 10:28 in its
second ECO round with an error in the flow (section 4). Its figures below
are the flow's own readings, the routed rows from its extraction, and the
sign-off command's for the lane and the frame partition. The clone has no
locked limits beside it, so its sign-off runs list ``lock`` and ``record``
as not applicable; none of R36's runs was recorded in
``runs/signoff.csv``.

Up to the first ECO round, the frame partition's logs equal run R33's
(same slack, TNS and hold at placement, tree and global route), at 10
threads against R33's 8. The lane's, at 5 threads, equal R33's at
placement and part from them at the tree (+13.8 ps after repair against
R33's +16.1 ps).

2 Lane
======

.. table:: Run R36, lane

   ================== ============ ============ ===================================
   Stage              Setup (ps)   Hold (ps)    Note
   ================== ============ ============ ===================================
   Placement          -4.0         n/a          TNS -5.6 ps, as in R33
   Tree               -71.5        -42.2        before repair
   Tree, repaired     +13.8        +2.9
   Global route       +0.4         +3.8         after repair, no overflow
   Routed, extracted  -9.8         +0.8         TNS -59.9 ps, router 0 violations
   ECO 1, estimate    +8.1         +4.0         31 hold buffers
   ECO 1, extracted   +4.9         +1.0         router 0 violations
   ================== ============ ============ ===================================

Sign-off: SIGNOFF PASS (25 checks passed): setup +4.9 ps at SS, hold
+1.0 ps at FF (func and shift), shift setup +2.19 ns, clock slew 41.3 ps,
port register skew 23.7 ps, IR drop 0.37%, 38,863 cells, 68.9% routed
utilization, power 8.86 mW.

3 Frame partition
=================

.. table:: Run R36, frame partition

   ================== ============ ============ ===================================
   Stage              Setup (ps)   Hold (ps)    Note
   ================== ============ ============ ===================================
   Placement          +21.7        n/a          as in R33
   Tree, repaired     +17.4        +3.0         as in R33
   Global route       -29.5        +2.9         after repair, as in R33
   Routed, extracted  -78.7        +0.9         TNS -2,533.7 ps, as in R33
   ECO 1, estimate    +14.7        +4.0         36 slew buffers, 42 hold buffers
   ECO 1, extracted   -104.3       +3.1         TNS -1,922.7 ps
   ECO 2, skew        -91.4        -5.8         18 delay buffers
   ECO 2, estimate    +15.4        +4.0         3 slew buffers, 28 hold buffers
   ECO 2, extracted   +15.8        +0.8         router 0 violations
   ECO 3, estimate    +14.0        +4.0         6 slew buffers, 37 hold buffers
   ECO 3, extracted   -22.6        +1.2         TNS -77.7 ps, router 0 violations
   ================== ============ ============ ===================================

Sign-off: SIGNOFF FAIL (24 checks passed; failed ``slack`` and
``electrical``)::

    fail setup/func/SS: -0.02257 ns (at least 0), u_blocks/slot_busy[5]$_SDFF_PN0_/QN
         to u_blocks/slot_data[0]$_DFFE_PP_/D; 9 of 16418 endpoints miss, by 0.08541 ns in all
    fail slew/func/SS: 56 pins over; worst u_blocks/_19167_/B 0.4853 ns (at most 0.32)

Hold was +2.8 ps at FF, shift setup +2.10 ns, clock slew 17.7 ps, port
register skew 32.5 ps, IR drop 0.58%, 55,527 cells.

Both misses are one net. The first round's slew repair put
``u_blocks/wire13199`` (BUFx16f) ahead of 76 loads of the slot registers
``u_blocks/slot_data``, spread over 21 x 34 um, as in run R33. Routed, the
far loads had 416 ps of slew after the second round (read on its
database), over the limit of 320 ps, while setup passed there (+15.8 ps).
The third round's slew repair put a second BUFx16f, ``wire13307``, 0.8 um
from the first, which drives the same 76 loads: the routed slew at its
far loads was 485 ps, and the worst path took 337 ps from the buffer's
output to the output of the gate behind it. A stronger driver does
not shorten the wire, and the repair judged its buffer on estimates. In
run R33 the second round's repair had happened to mend this net; in R35 the
third round kept R33's mended net.

4 Top
=====

.. table:: Run R36, top

   ================== ============ ============ ===================================
   Stage              Setup (ps)   Hold (ps)    Note
   ================== ============ ============ ===================================
   Placement          +6.9         n/a          R35 +13.0
   Tree               -162.0       -74.4        before repair
   Tree, repaired     -26.9        +12.7        TNS -83.2 ps
   Global route       -51.5        +15.0        after repair, TNS -236.5 ps
   Routed, extracted  -35.1        +1.2         TNS -140.9 ps
   ECO 1, estimate    -34.6        +15.0        16 channel repeaters, 3 delay
                                                buffers out of the lanes' lines,
                                                31 slew buffers, 120 hold buffers
   ECO 1, extracted   -33.0        +12.9        TNS -129.2 ps, router 0 violations
   ECO 2              stopped      n/a          error in channel_repeaters.tcl
   ================== ============ ============ ===================================

The setup repair after the tree kept every buffer (``REPAIR_KEEP_BUFFERS``):
all 46 port repeaters of placement were still there after the first
round, ``port_repeater_36`` on ``s_axis_tlast`` among them, which run R35
had lost.

The second round stopped with ``invalid command name "NULL"`` in the
channel repeaters: each round named its repeaters ``channel_repeater_0``
onward, so the second round's first name was taken by the first round's
repeater and the database returned no instance. No earlier run had needed
channel repeaters in a second round. The repeaters' names now go on from
the earlier rounds' (channel_repeaters.tcl).

The first round's six misses are all frame partition inputs
(``s_axis_tkeep[2]`` -33.0 ps, ``s_axis_tvalid`` -28.7 ps,
``s_axis_tlast`` -23.4 ps, ``s_axis_tkeep[0]`` -22.4 ps,
``s_axis_tkeep[3]`` -12.5 ps, ``s_axis_tkeep[1]`` -9.1 ps). Their port
wires and the frame views' setup arcs read as in R35 (``s_axis_tkeep[2]``:
view setup -43.9 ps in R36, -43.4 ps in R35); the clock does not. The
inputs' budget counts from the register that the SDC picks as nearest the
mean clock arrival (at_mean_arrival), and they are captured at the frame
partition's clock pin. Every flow stage read the SDC right after the
database, before any parasitics, so that register was picked on cell
delays alone and kept once the SPEF was read:

.. table:: Frame input clocks on the routed top (5_2_route), SS

   ================================= ============ ============
   Figure                            R35          R36
   ================================= ============ ============
   Top registers' mean arrival       451.5 ps     487.4 ps
   Reference register's arrival      441.9 ps     527.9 ps
   Reference against the mean        -9.6 ps      +40.5 ps
   Frame partition's clock pin       248.1 ps     274.0 ps
   Frame registers against the mean  +31.4 ps     +21.4 ps
   ================================= ============ ============

The figures come from a script that reads each routed database with the
flow's libraries, its SPEF and the SDC, and prints the mean of the top's
registers and each partition's pin arrival plus the insertion delay of
its slow view (the measure of block_clocks.tcl). A first reading of these
runs took the launch clock of the input paths for the top's mean and put
the loss on the tree (285.7 against 222.5 ps between that clock and the
frame pin); the table above replaces it. The frame partition's registers
stood after the top's mean in both runs, within 10 ps of each other; the
63 ps came from the reference register, 9.6 ps early in R35 and 40.5 ps
late in R36.

Read again on the first round's extracted database of R36, the SDC picks
a register at 488.0 ps, and the worst setup becomes +6.8 ps
(``s_axis_tkeep[2]``) and the worst hold -0.9 ps, against -33.0 and +12.9
ps with the register picked before the parasitics. On R35's first round
the same reading gives +9.3 and +8.8 ps, against +20.8 and +4.6 ps.
Sign-off reads the SDC on the extracted parasitics and then the SPEF
again. The flow now does the same in every stage once its parasitics are
loaded (load_corners.tcl, ``mse_constraints_on_parasitics``), so its
repair sees the budgets that sign-off times. With several corners in one
session the SDC picks the register nearest the mean at every corner at
once, which sign-off, with one corner per session, need not pick.

5 Run R37: trials on run R36's databases
========================================

Run R37 takes copies of run R36's databases, with the flow of the present
commit, in a build folder of its own.

- Frame partition, a fourth ECO round on the third round's database, with
  a new first step in every round (split_fanout.tcl): a signal net of more
  than 24 loads (``ECO_SPLIT_FANOUT``) whose slowest load, on the routed
  parasitics, is over the slew margin has its loads cut by location into
  groups of at most 24, each behind a BUFx6f at its centre. In this round
  it cut ``u_blocks/net13302`` (76 loads, 510.4 ps) into 4 groups; the
  estimate went from -22.6 to -9.6 ps after the split and to +12.3 ps
  after repair, with 8 hold buffers. Routed and extracted: setup +13.0 ps,
  hold +3.9 ps, TNS 0, router 0 violations. No sign-off was run on it
  (no finish stage, views or GDS).
- Top, its second and third ECO rounds on R36's first-round database,
  with the repeaters' new names: the second round put in 2 channel
  repeaters without error, and the split step cut one net (57 loads, 257.4
  ps against the top's margin) into 4 groups; the estimate stayed at -33.0
  ps, since the misses come from the budgets' reference register (section
  4), and was
  -32.2 ps routed. The third round (fast corner alone) ran without error,
  hold +4.5 ps. No sign-off was run on it.

6 Open
======

- No clean-checkout ``make -j3 signoff`` has yet passed at every level:
  in R36 the lane passed, the frame partition failed on one slow net and
  the top stopped in its second round. The flow now has both fixes; no
  clean run has had them.
- R36's top misses on the frame inputs came from the flow's choice of the
  budgets' reference register before any parasitics were loaded (section
  4). The flow now reads the SDC again on its parasitics; no run from the
  global route on has been made with it yet.
