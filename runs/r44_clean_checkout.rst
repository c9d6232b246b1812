===============================================
Run R44: Clean-Checkout Build of Commit 6325adb
===============================================

1 Run
=====

Run R44 is ``make -j3 signoff`` in a fresh clone of commit 6325adb (RTL of
commit 901dd1f, the flow of runs R41 and R42) with an empty build folder,
at the top Makefile's per-level thread counts (lane 5, frame partition 10,
top 14). It ran in an empty environment (``env -i`` with HOME and PATH
only), as CI does. It started at 21:44 and stopped after 3 h 3 min, when
the lane's GDS step could not run the KLayout technology script:

::

   /bin/bash: line 2: /opt/orfs/flow/util/generate_klayout_tech.py: Permission denied
   make[3]: *** [.../flow/Makefile:210: .../mse_lane/klayout.lyt] Error 126

The recipe calls the script through ``PYTHON_EXE``, which the empty
environment did not set, and run R40 had been started from a shell that
set it. The lane's remaining stages (GDS, final report, views) were run by
hand with ``PYTHON_EXE`` set, the frame partition's running stages ended,
and ``make -j3 signoff`` was then started again in the same folder with
``PYTHON_EXE`` set, at 00:47. It redid no finished stage. The flow and
hand-off targets now set ``PYTHON_EXE`` themselves. Trials and bench runs
of other work went beside the build from 01:14 on.

2 Partitions
============

.. table:: Run R44, the flow's readings (SS setup, FF hold)

   ========== ================== ============ ============ =========== =======
   Level      Stage              Setup (ps)   TNS (ps)     Hold (ps)   DRC
   ========== ================== ============ ============ =========== =======
   mse_lane   placement          -5.3         -11.3        n/a         n/a
   mse_lane   tree               -30.2        -614.5       +3.7        n/a
   mse_lane   global route       -0.5         -0.5         +4.0        n/a
   mse_lane   routed             -4.0         -12.7        -0.9        0
   mse_lane   ECO                +10.0        0            -0.2        0
   mse_frame  placement          +24.2        0            n/a         n/a
   mse_frame  tree               +9.3         0            +1.7        n/a
   mse_frame  global route       -56.2        -1,162.0     +2.7        n/a
   mse_frame  routed             -83.8        -4,450.2     -0.5        0
   mse_frame  ECO                +11.0        0            +3.4        0
   mse_frame  ECO 2              +14.0        0            +3.0        0
   mse_frame  ECO 3              +18.5        0            +3.2        0
   ========== ================== ============ ============ =========== =======

Global routing ended without overflow at both partitions, and every
detailed routing with 0 violations. With the fitted layer capacitance the
tree reads lower than in run R40 (lane -30.2 ps before the global route's
repair, R40 +10.4 ps), as run R42 foresaw, and the routed lane came within
3.5 ps of its global route (R40 11.2 ps). The frame partition's routed
reading stayed 27.6 ps under its global route (R40 54.7 ps), but its
placement differs from R40's (no mirroring, new ingress RTL), and its
routed figure is close to R40's (-83.8 against -84.2 ps).

The lane's sign-off failed on hold alone: 26 checks passed, and one
endpoint of 9,040 missed by 0.2 ps in both modes at FF.

::

   fail hold/func/FF: -0.00021 ns (at least 0), u_keystream/u_aes/state[87]$_DFF_P_/QN
     to u_context/g_slot[0].key[215]$_DFF_P_/SI; 1 of 9040 endpoints miss

The ECO round repaired hold to +4.0 ps on its own estimate and then routed
every net again, which took the endpoint to -0.2 ps. The flow's reading
after the round equals sign-off's. The lane's round now keeps 8 ps of
hold in hand (``ECO_HOLD_MARGIN``), which has not been run. Setup was
+10.0 ps (R40 +4.1 ps).

The frame partition's sign-off failed on its die area goal alone: 27
checks passed, setup +18.6 ps and hold +3.2 ps (R40 +13.2 and +3.5 ps).

::

   fail die_area_um2: 16098 (at most 16024)

The flow sizes the partition from its synthesized cell area at 52%
starting utilization with a fixed height, and the ingress of commit
901dd1f added 67 cells, which widened it from 93.312 to 93.75 um.

3 Top
=====

The top's readings are in the runs table (R44). Its third ECO round, in a
session of the fast corner alone, read +143.7 ps of setup at FF and +7.5
ps of hold. Its sign-off passed 28 checks (setup +50.7 ps, hold +7.5 ps,
on the partitions' final views, DRC and LVS clean, IR drop and the die
area goal met) and failed only ``levels``, which reads the partitions'
verdicts.

::

   FAIL  levels       0 of 2 items passed, 0 s
           fail mse_frame: build/signoff/mse_frame/report.json says FAIL
           fail mse_lane: build/signoff/mse_lane/report.json says FAIL

4 Not Run or Not Checked
========================

The own checks ran after the three sign-offs. The scan flush passed on
every level (16 chains at the top) and the four-state reset passed. The
routed-netlist workload, the physical target scripts and flat timing had
not finished when this record was written, so their figures are not
given, and the question of the frame pin's 65 ps of extra setup
uncertainty (``PIN_UNCERTAINTY``) stays open.
The run's ``runs/signoff.csv`` rows are not committed, since no level was
signed off. Run R40's rows stand there.
