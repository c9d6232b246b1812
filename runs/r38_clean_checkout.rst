============================================================================
Runs R38 and R39: Port Budgets Timed on the Parasitics, Clean-Checkout Build
============================================================================

1 Change
========

Every flow stage from the clock tree on read the SDC right after its
database, before any parasitics, and the SDC's port budgets count from
the register that it picks as nearest the mean clock arrival
(at_mean_arrival). Picked on cell delays alone, that register stood 40.5
ps after the routed mean on run R36's top, and 9.6 ps before it on run
R35's (R36 record, section 4). Sign-off reads the SDC on the extracted
parasitics and then the SPEF again. From commit 4679075 a stage does the
same once its parasitics are loaded (``mse_constraints_on_parasitics`` in
load_corners.tcl): the global route stage after its first estimate, each
ECO round after its extraction and after its routing, and the final
report.

Read on run R35's signed-off frame partition, the new way gives what
sign-off gave (setup +7.1 ps at SS, hold +3.9 ps at FF); the old one read
hold +1.6 ps in a session of the fast corner alone. On run R33's lane
both ways read +7.6 and +2.9 ps, as sign-off did.

2 Run R39: the top's first ECO round on run R36's databases
===========================================================

Run R39 copies run R36's build folder (R37's, with its trials) and runs
the top's first ECO round again from R36's routed database with the flow
of commit 4679075, at 4 threads. The flow's readings carry the frame
pin's 65 ps of extra setup uncertainty (``PIN_UNCERTAINTY``).

.. table:: Run R39, top, first ECO round

   ================================ ============ ============
   Step                             Setup (ps)   Hold (ps)
   ================================ ============ ============
   Routed, extracted (R36 reading)  -35.1        +1.2
   Routed, extracted, SDC again     +6.9         -15.2
   After rebalance and repair       +6.9         +5.3
   After the round's routing        +6.6         +5.0
   ================================ ============ ============

The rebalance took one delay buffer out of lanes 1, 2 and 3, as in R36.
The router ended with 0 violations. R39 went no further: the clean run
below builds every level with the same flow.

3 Run R38
=========

Run R38 is ``make -j3 signoff`` in a fresh clone of commit 4679075 with an
empty build folder, at the top Makefile's per-level thread counts (lane 5,
frame partition 10, top 14), started at 15:19. At 15:52 the kernel's
out-of-memory killer stopped the frame partition's detailed routing
(20.5 GB), with run R39 and four timing probes running beside it, and make
stopped after the lane's layout. The run went on at 17:36 with
``make -j3 signoff THREADS_mse_frame=12`` in the same clone and build
folder: the content stamps kept every finished stage, the frame partition
started again at its detailed routing, at 12 threads, and the lane went
to sign-off. R38 is therefore a clean-checkout build resumed once, with
the frame partition routed from its global route on at 12 threads.

The clone has no locked limits beside it, so its sign-off runs list
``lock`` and ``record`` as not applicable, and nothing was recorded in
``runs/signoff.csv``.

.. table:: Run R38, the flow's readings (SS setup, FF hold)

   ========== ================== ============ ============ =========== =======
   Level      Stage              Setup (ps)   TNS (ps)     Hold (ps)   DRC
   ========== ================== ============ ============ =========== =======
   mse_lane   placement          -4.0         -5.6         n/a         n/a
   mse_lane   tree               +15.3        0            +0.8        n/a
   mse_lane   global route       -12.6        -80.8        +2.0        n/a
   mse_lane   routed             -33.9        -145.8       +1.2        0
   mse_lane   ECO                +4.1         0            +3.5        0
   mse_frame  placement          +21.7        0            n/a         n/a
   mse_frame  tree               +17.4        0            +3.0        n/a
   mse_frame  global route       -69.4        -817.1       +3.3        n/a
   mse_frame  routed             -82.2        -3,663.8     -0.6        0
   mse_frame  ECO                +6.6         0            +2.8        0
   mse_frame  ECO 2              +10.1        0            +3.7        0
   mse_frame  ECO 3              +11.1        0            +3.6        0
   ========== ================== ============ ============ =========== =======

Global routing ended without overflow at both partitions. Against run R36
the frame partition's global route stage read -32.6 ps before its repair
(R36 -35.3 ps) and inserted 353 hold buffers (R36 176) under the budgets
counted from the new register, and its first ECO round ended at +6.6 ps
where R36's ended at -104.3 ps.

The lane's sign-off: SIGNOFF PASS, 25 checks passed (lock, frozen,
macros, antenna, rebuilt, levels, goals, faults and record not
applicable): setup +4.1 ps, hold +3.5 ps, 20,656 timed endpoints, power
8.88 mW.

The frame partition's sign-off: SIGNOFF PASS, 26 checks passed (lock,
frozen, antenna, rebuilt, levels, goals, faults and record not
applicable): setup +10.7 ps, hold +3.6 ps, 37,188 timed endpoints, power
40.89 mW. This is the first clean-checkout build in which both partitions
pass.

4 Top
=====

.. table:: Run R38, top, the flow's readings

   ================== ============ ============ ============
   Stage              Setup (ps)   TNS (ps)     Hold (ps)
   ================== ============ ============ ============
   Placement          +20.6        0            n/a
   Tree, repaired     -41.3        -150.1       +12.0
   Global route       -18.2        -44.5        +9.5
   Routed, extracted  +2.2         0            +4.5
   ECO 1              +2.5         0            +6.8
   ECO 2              +3.6         0            +6.5
   ECO 3 (fast only)  n/a          0            +6.5
   ================== ============ ============ ============

The rows up to the second round carry the frame pin's 65 ps of extra
setup uncertainty; the routers ended with 0 violations. The top's
sign-off: SIGNOFF PASS, 28 checks passed (lock, frozen, antenna, rebuilt,
faults and record not applicable): setup +23.8 ps, hold +6.5 ps, 21,596
timed endpoints, power 102.73 mW.

5 Own checks and flat timing
============================

``make own-checks`` ran as part of the target. Scan shift (every chain of
every level, 0 errors), the four-state simulation, the latency bench
(worst beat latency 31 cycles, no extra stall), SLVT share (0.61% over all
levels), utilization, channel widths and clock latency passed. Flat
timing passed at every corner and mode:

.. table:: Run R38, flat timing (ps)

   ====== ====== ========== ========== ==========
   Corner Mode   Setup WNS  Setup TNS  Hold WNS
   ====== ====== ========== ========== ==========
   slow   func   +3.5       0          +17.2
   slow   shift  +447.9     0          +17.2
   fast   func   +146.7     0          +3.5
   fast   shift  +612.2     0          +3.5
   ====== ====== ========== ========== ==========

The IR drop split failed in the run: it reads each level's sign-off
report, and the own checks, which the target started once the layout was
done, ran beside the top's sign-off and found no report of it. Run again
in the same clone after the sign-off had finished, it passed (VDD: top
1.009%, frame partition 0.573%, lane 0.395%; VSS: 1.064%, 0.576%,
0.351%). The target now starts the own checks after every level's
sign-off. ``make -j3 signoff`` therefore ended with ``failed:
own-checks`` in R38.

6 Open
======

- R38's layouts passed sign-off in the clone, where nothing is compared
  against the locked limits or recorded; they are not yet signed off in
  the project's checkout or recorded in ``runs/signoff.csv``, and the
  present set stays R33's lane and R35's frame partition and top.
- R38 was resumed once (section 3), and its own checks failed on their
  order (section 5): no single uninterrupted ``make -j3 signoff`` has yet
  ended without a failure.
