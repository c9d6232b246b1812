==================================================================
Runs R33 and R34: Sign-off Build from a Clean Checkout, Fourth ECO
==================================================================

1 Run
=====

Run R33 is ``make -j3 signoff`` at ``THREADS=8`` in a fresh clone of
commit 4ff98f3 with an empty build folder: every level from synthesis to
GDS with its ECO rounds and views, the sign-off command on each level as
its layout finished, then the project's own checks. Commit 4ff98f3 holds
the RTL of the freeze (1f2ce9a) and the flow and constraints of commit
e18963c, with the top Makefile's targets split by level so that the two
partitions and the top's synthesis run side by side.

The lane and the frame partition had been built before with older flow
commits (runs R23 and R29). The lane of R23 came before the SRAM clock
buffers of the partition flow, so R33's lane is a new layout. The frame
partition's flow and inputs were those of run R29, and R33's logs equal
R29's up to the detailed placement that follows the clock tree, where
22,836 cells were mirrored against R29's 22,838. Global routing then
differed (one more track of M2 resource, two more extra iterations), and
every later stage took a different course. A fixed thread count therefore
does not make a run repeat exactly, and a partition's closure must not
rest on one run's luck.

2 Lane
======

The lane's stages read as follows (flow figures, routed rows from the
extracted parasitics).

.. table:: Run R33, lane

   ================== ============ ============ ===================================
   Stage              Setup (ps)   Hold (ps)    Note
   ================== ============ ============ ===================================
   Placement          -4.0         n/a          TNS -5.6 ps
   Tree               -71.6        -42.0        before repair
   Tree, repaired     +16.1        +2.6         4,948 hold buffers
   Global route       -6.2         -3.3         before repair, no overflow
   Global route       +0.4         +3.2         after repair, 175 hold buffers
   Routed, extracted  -8.1         +1.9         TNS -61.5 ps, router 0 violations
   ECO 1, estimate    +9.1         +4.0         36 cells resized (34 VT), 26 hold
                                                buffers
   ECO 1, extracted   +7.6         +2.9         router 0 violations
   ================== ============ ============ ===================================

Sign-off passed every check (SIGNOFF PASS, 25 checks). Against run R23 it
reads as below.

.. table:: Lane sign-off, runs R23 and R33

   ============================ ============ ============
   Figure                       R23          R33
   ============================ ============ ============
   Setup, SS, func              +2.1 ps      +7.6 ps
   Hold, FF                     +2.3 ps      +2.9 ps
   Setup, SS, shift             +2.19 ns     +2.19 ns
   Clock slew, TT               44.3 ps      41.8 ps
   Port register skew           26.8 ps      25.6 ps
   Static IR drop               0.39%        0.35%
   Placed cells                 38,885       38,852
   Cell area                    5,054.3 um2  5,051.8 um2
   ============================ ============ ============

3 Frame partition
=================

.. table:: Run R33, frame partition

   ================== ============ ============ ===================================
   Stage              Setup (ps)   Hold (ps)    Note
   ================== ============ ============ ===================================
   Placement          +21.7        n/a          as in R29
   Tree               -16.5        -39.6        before repair, as in R29
   Tree, repaired     +17.4        +3.0         1,794 hold buffers, as in R29
   Global route       -35.3        -13.8        before repair (R29 -24.2 and -8.6)
   Global route       -29.5        +2.9         after repair, 176 hold buffers
                                                (R29 -52.0)
   Routed, extracted  -78.7        +0.9         TNS -2,533.7 ps (R29 -97.4)
   ECO 1, estimate    +8.2         +4.0         188 cells resized, 36 slew
                                                buffers, 42 hold buffers
   ECO 1, extracted   -92.0        +2.7         TNS -1,635.4 ps (R29 -55.0)
   ECO 2, skew        -90.2        n/a          18 delay buffers
   ECO 2, estimate    +8.3         +4.0
   ECO 2, extracted   -1.8         +2.3         TNS -1.8 ps (R29 -1.8)
   ECO 3, estimate    +8.2         +4.0         10 cells resized, 3 slew buffers,
                                                24 hold buffers
   ECO 3, extracted   -2.7         +2.8         TNS -3.3 ps (R29 +5.2)
   ================== ============ ============ ===================================

After the first round, 26 of the slot registers ``u_blocks/slot_data``
missed by up to 92.0 ps. Their paths share one net: a slew buffer that
the round's design repair had put in, ``u_blocks/wire13199``
(BUFx16f_ASAP7_75t_R), drives 76 loads and 70.4 fF, and the round's
routing gave its far loads 152.4 ps of wire delay and 456.9 ps of slew.
The repair had judged the new net by wire load, since it has no routed
parasitics. The second round's slew repair and sizing took these paths
back (-1.8 ps). The third round ended 2.7 ps short on two output
registers.

Sign-off failed on ``slack`` alone (25 checks passed)::

    fail setup/func/SS: -0.002663 ns (at least 0), u_egress/frame_head[0]$_DFFE_PP_/QN
         to u_egress/m_axis_tdata[15]$_DFFE_PP_/D; 2 of 16418 endpoints miss
    fail hold/shift/SS: -0.005661 ns (at least 0), m_axis_tready to u_egress/m_axis_tdata[12]$_DFFE_PP_/D
    fail hold/shift/TT: -0.007385 ns (at least 0), m_axis_tready to u_egress/m_axis_tdata[12]$_DFFE_PP_/D
    fail hold/shift/FF: -0.009684 ns (at least 0), m_axis_tready to u_egress/m_axis_tdata[12]$_DFFE_PP_/D

The hold misses are in ``shift`` only. The flow repairs hold with the
functional constraints, in which ``m_axis_tready`` has a minimum input
delay of 15 ps (the top's port buffer and its wire to the corner pin take
at least 16.2 ps at FF), but the shift constraints gave it 0 ps. Run R29
passed there by 3.0 ps. The same top wire drives the pin in both modes, so
the shift constraints now keep its 15 ps, as they already did for the
``s_axis_*`` and ``bc_in_`` inputs, and so does the port budget of the
sign-off configuration in ``shift``.

The setup miss is a third round that did not finish the job. A fourth
round was tried on R33's database (run R34, below) and made it worse, so
the flow keeps three rounds, and the frame partition's output stage is the
next work (section 5).

4 Run R34: a fourth ECO round on run R33's frame partition
==========================================================

Run R34 ran the ECO stage once more on R33's third-round database, as a
fourth round (``ECO_INPUT=5_5_eco``), at four threads in a build folder of
its own, and finished it to GDS.

.. table:: Run R34, frame partition

   ================== ============ ============ ===================================
   Stage              Setup (ps)   Hold (ps)    Note
   ================== ============ ============ ===================================
   Routed, extracted  -2.7         +2.8         two endpoints, as R33 ended
   ECO 4, skew        -2.7         n/a          no register qualifies
   ECO 4, estimate    +9.0         +4.0         30 cells resized (VT), 1 slew
                                                buffer, 13 hold buffers
   ECO 4, extracted   -20.3        +3.1         TNS -105.0 ps, 13 endpoints
   ================== ============ ============ ===================================

Every miss after the fourth round starts at ``m_axis_tready``. Its hold
repair had put a BUFx2 (``u_egress/hold13337``, 47.5 ps at SS) on the
ready input's net ahead of the fanout into the output registers, where
the functional hold read +2.8 ps against the round's 4 ps margin::

    528.3  808.1 ^ input external delay
      2.7  810.8 ^ m_axis_tready (in)
     22.3  833.1 ^ input5399/Y (BUFx4f_ASAP7_75t_SL)
     47.5  880.6 ^ u_egress/hold13337/Y (BUFx2_ASAP7_75t_R)
     37.9  918.5 v u_egress/_08191_/Y (OAI22x1_ASAP7_75t_R)
     41.1  959.5 v u_egress/place2741/Y (BUFx6f_ASAP7_75t_L)
     ...
           1072.9   data arrival time      -20.3   slack (VIOLATED)

The ready input's path into the 32 output data registers is setup-critical
(528.333 ps of its 853.3 ps period outside the partition) and
hold-critical at once, and every round's routing moves it by a few
picoseconds either way. Another round does not settle it.

5 Open
======

- The frame partition's output stage does not close by ECO rounds alone
  in every run: R29 passed (+5.2 ps), R33 missed by 2.7 ps and a fourth
  round on R33 by 20.3 ps, all on the ready input's paths into
  ``m_axis_tdata``. The cure must come before routing, for example a
  placement of the ready input's fanout tree beside the corner pin, or
  a split of the fanout that hold repair can buffer on its own branches.
- With the new shift constraints, R33's frame layout was timed again by
  ``signoff run --only slack``: hold in ``shift`` is +2.8 ps at FF (from
  -9.7 ps), and setup -2.7 ps at SS in ``func`` is unchanged. The other
  checks were not run again.
- Run R33's top reached GDS, and its sign-off and the project's own checks
  had not finished when these records were written. Its flow readings
  with the frame pin's margin were +4.7 ps and +2.7 ps of hold after the
  first ECO round and +3.5 ps and +12.4 ps after the second; the third
  round, for hold in the fast corner alone, added 32 hold buffers. The
  flow's final report, which times the SDC alone at both corners, reads
  setup -17.6 ps at SS (R32: +41.2 ps) on ``s_axis_tkeep[1]`` into the
  frame partition, through two BUFx2 hold buffers that the third round
  put on the input's wire (``hold8348`` and ``hold8349``, 35.5 and 53.3
  ps; neither is in the second round's database), hold +8.8 ps, and
  one slew miss, 340.7 ps against 320 ps at ``wire5186/A`` (the repeater
  east of the frame partition that missed in run R31). These are flow
  figures, not sign-off's.

6 The top's sign-off
====================

The top's sign-off on run R33's layout was run afterwards in the clean
checkout of commit 4ff98f3, without ``--record`` (the checkout stands
apart from the specification's locked limits, so ``lock`` had nothing to
compare). It failed on four checks, with 25 passed::

    fail slew/func/SS: 1 pins over; worst wire5186/A 0.3407 ns (at most 0.32)
    fail setup/func/SS: -0.000557 ns (at least 0), s_axis_tkeep[1] to u_frame/s_axis_tkeep[1]
    fail output_setup/func/SS: -0.001436 ns (at least 0), u_context.bc_iv[95]$_DFF_P_/QN to scan_out[12]
    fail mse_frame: build/signoff/mse_frame/report.json says FAIL

The ``record`` check failed as well, since the setup figure differs from
the recorded row of run R32. Hold was +8.8 ps at FF. Sign-off read
``s_axis_tkeep[1]`` at -0.6 ps, where the flow's final report had read
-17.6 ps: the path runs through the third round's two hold buffers
``hold8348`` and ``hold8349`` (35.5 and 53.3 ps at SS). The slew miss and
the output miss are one wire: chain 12's last flop ``u_context.bc_iv[95]``
stands at x = 45.6 um in the band, its port ``scan_out[12]`` at x = 267.8
um on the south edge east of the frame partition, and the repeaters that
the repair put along the way stand in the channel west of the frame
partition (``wire5187``, x = 106.2 um) and the one east of it
(``wire5186``, x = 204.3 um). Their wire carries 56.2 fF, gives 167.5 ps
of delay and reaches ``wire5186/A`` with 340.7 ps of slew; it read the
same after the second ECO round (a probe of that round's database), whose
slew repair left it as it was. The flow changes that followed are in the
record of run R35.
