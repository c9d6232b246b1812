=======================================================
Run R40: Uninterrupted Clean-Checkout Build, Signed Off
=======================================================

1 Run
=====

Run R40 is ``make -j3 signoff`` in a fresh clone of commit cb346bb with an
empty build folder, at the top Makefile's per-level thread counts (lane 5,
frame partition 10, top 14), started at 22:05 and ended at 02:48 (4 h 43 min), left alone to its end:
no trial, probe or other run went beside it, and it was not resumed. The
clone stood where the sign-off command finds the specification's locked
limits, so each level's sign-off compared them (``lock`` passed) and
recorded its figures in the clone's ``runs/signoff.csv``, which is the
file committed with this record.

The flow is the one of run R38 (the port budgets timed on the loaded
parasitics), with the own checks ordered after every level's sign-off.

2 Partitions
============

.. table:: Run R40, the flow's readings (SS setup, FF hold)

   ========== ================== ============ ============ =========== =======
   Level      Stage              Setup (ps)   TNS (ps)     Hold (ps)   DRC
   ========== ================== ============ ============ =========== =======
   mse_lane   placement          -4.0         -5.6         n/a         n/a
   mse_lane   tree               +10.4        0            +2.7        n/a
   mse_lane   global route       -0.3         -0.3         +3.0        n/a
   mse_lane   routed             -11.5        -55.8        +0.8        0
   mse_lane   ECO                +4.1         0            +3.0        0
   mse_frame  placement          +21.7        0            n/a         n/a
   mse_frame  tree               +17.4        0            +3.0        n/a
   mse_frame  global route       -29.5        -281.6       +2.3        n/a
   mse_frame  routed             -84.2        -2,344.5     +0.7        0
   mse_frame  ECO                +12.4        0            +2.5        0
   mse_frame  ECO 2              +14.4        0            +2.8        0
   mse_frame  ECO 3              +13.2        0            +3.5        0
   ========== ================== ============ ============ =========== =======

Global routing ended without overflow at both partitions, and every
detailed routing with 0 violations. Against run R38, which ran the same
flow, the lane parted at its clock tree (-71.4 ps before the tree's
repair in both, but -3,977.6 ps of TNS here against -3,963.2 ps, and
+10.4 ps after the repair against +15.3 ps), and the frame partition at
its global route, after an identical tree (-29.5 ps after the global
route's repair against -69.4 ps in R38; R36, at another commit, read
-29.5 ps there too). Runs at a fixed thread count repeat only up to the
point where a stage first orders its work differently, so two clean
builds of one commit do not give one layout.

The lane's sign-off: SIGNOFF PASS, 26 checks passed (frozen, macros,
antenna, rebuilt, levels, goals, faults and record not applicable; the
record check wrote 17 figures): setup +4.1 ps, hold +3.0 ps, 20,656 timed
endpoints, power 8.87 mW.

The frame partition's sign-off: SIGNOFF PASS, 27 checks passed (frozen,
antenna, rebuilt, levels, goals, faults and record not applicable): setup
+13.2 ps, hold +3.5 ps, 37,188 timed endpoints, power 40.85 mW.

3 Top
=====

.. table:: Run R40, top, the flow's readings

   ================== ============ ============ ============
   Stage              Setup (ps)   TNS (ps)     Hold (ps)
   ================== ============ ============ ============
   Placement          +17.1        0            n/a
   Tree, repaired     -14.1        -31.3        +11.6
   Global route       -11.3        -27.5        +1.7
   Routed, extracted  +3.2         0            +2.7
   ECO 1              +3.0         0            +6.5
   ECO 2              +4.5         0            +5.5
   ECO 3 (fast only)  n/a          0            +5.5
   ================== ============ ============ ============

The rows up to the second round carry the frame pin's 65 ps of extra
setup uncertainty; the routers ended with 0 violations.
The top's sign-off: SIGNOFF PASS, 29 checks passed, ``levels`` and
``goals`` among them (frozen, antenna, rebuilt, faults and record not
applicable): setup +23.0 ps at SS (a register-core read path), hold +5.5
ps at FF (``s_axis_tkeep[3]`` into the frame partition), 21,596 timed
endpoints, power 102.66 mW, DRC and LVS clean (0 shorts, 0 of 16,643
nets open). The partitions' checks: 0 shorts and 0 open nets (lane 39,891
nets, frame partition 56,671), 258 DRC rules run with no marker.

.. table:: Run R40, sign-off slack by level, mode and corner (ps)

   ========== ====== ============ ============ ============ ============
   Level      Mode   Setup SS     Setup FF     Hold SS      Hold FF
   ========== ====== ============ ============ ============ ============
   mse_lane   func   +4.1         +151.4       +18.5        +3.0
   mse_lane   shift  +2,186.8     +2,326.4     +18.5        +3.0
   mse_frame  func   +13.2        +123.5       +20.3        +3.5
   mse_frame  shift  +2,101.4     +2,238.8     +20.3        +3.5
   mse_tx     func   +23.0        +176.3       +11.5        +5.5
   mse_tx     shift  +427.6       +594.3       +11.5        +5.5
   ========== ====== ============ ============ ============ ============

4 Own checks and flat timing
============================

``make own-checks`` ran as the last step of the target, after every
level's sign-off, and passed: scan shift on every chain of every level
(lane 2 x 2,258 flops, frame partition 2,024 and 3 x 2,025, top 16 chains,
0 errors), the four-state simulation (9,886 core and 842 management
cycles, 0 unknown values), the latency bench on the routed netlists (54
frames, throughput 1000 permille, worst beat latency 31 cycles, no extra
stall), SLVT share (lane 0%, frame partition 2.30%, top 0%, 0.58% over
all levels), utilization (57.88% and 51.94% at the start, 68.4% and 59.9%
routed), channel widths (8.016 to 11.08 um), clock latency, the IR drop
split (VDD: top 1.032%, frame partition 0.573%, lane 0.366%, 1.605% summed
with the worst partition; VSS: 1.089%, 0.576%, 0.347%, 1.665%) and flat
timing:

.. table:: Run R40, flat timing (ps)

   ====== ====== ========== ========== ==========
   Corner Mode   Setup WNS  Setup TNS  Hold WNS
   ====== ====== ========== ========== ==========
   slow   func   +1.4       0          +18.5
   slow   shift  +427.6     0          +18.5
   fast   func   +137.3     0          +3.0
   fast   shift  +594.3     0          +3.0
   ====== ====== ========== ========== ==========

The worst flat setup path is the frame input ``s_axis_tlast`` into
``u_frame/u_ingress/tag_due`` at SS (+1.4 ps; R38 +3.5 ps). The worst flat
hold, +3.0 ps at FF, lies inside lane 0's keystream, where the lane's own
sign-off reads the same +3.0 ps; of the buses between levels, the frame
input holds by the least, 18.3 ps at FF. ``make -j3 signoff`` ended
without a failure: no level was written to ``build/signoff.failed``.

5 Open
======

- Two clean builds of one flow part at the partitions' global route
  (section 2), so the margins differ from run to run: the flat setup on
  the frame inputs read +3.5 ps in R38 and +1.4 ps in R40.
- The frame inputs stay setup- and hold-critical at once at the top
  (setup +1.4 ps flat, hold +5.5 ps at the top's sign-off), with the
  frame pin's 65 ps of extra setup uncertainty an estimate.
