====================================
Run R47: Layout of the Repaired RTL
====================================

1 Run
=====

Run R47 lays out the RTL of commit cabb230 (the frame path repair with the
ICV register and the lane timing changes of run R46) in the kept build
folder of the main checkout, not in a fresh clone. The lane and the frame
partition ran from synthesis (``make layout-mse_lane`` and ``make
layout-mse_frame`` side by side at 5 and 10 threads),
and ``make -j3 signoff`` followed at 07:17 for the partitions' sign-off,
the top from its floorplan (its synthesis had run at 04:05) and the own
checks. Function runs, a CI dry run and simulations of other work shared
the machine throughout, which changes the run times but not the results
at a fixed thread count.

2 Partitions
============

The flow's readings are listed below (SS setup, FF hold).

.. table:: Run R47, the flow's readings

   ========== ================== ============ ============ =========== =======
   Level      Stage              Setup (ps)   TNS (ps)     Hold (ps)   DRC
   ========== ================== ============ ============ =========== =======
   mse_lane   placement          -5.7         -78.3        n/a         n/a
   mse_lane   tree               -10.5        -10.5        +3.5        n/a
   mse_lane   global route       -23.0        -26.0        +3.4        n/a
   mse_lane   routed             -22.1        -110.1       -1.8        0
   mse_lane   ECO                +2.2         0            +5.8        0
   mse_frame  placement          +21.5        0            n/a         n/a
   mse_frame  tree               +13.1        0            -1.4        n/a
   mse_frame  global route       -39.7        -261.0       +1.1        n/a
   mse_frame  routed             -77.2        -930.7       -0.8        0
   mse_frame  ECO                +11.9        0            +6.4        0
   mse_frame  ECO 2              +18.1        0            +6.4        0
   mse_frame  ECO 3              +12.1        0            +6.1        0
   mse_tx     placement          +7.8         0            n/a         n/a
   mse_tx     tree               -11.6        -42.1        +14.6       n/a
   mse_tx     global route       +1.1         0            +14.0       n/a
   ========== ================== ============ ============ =========== =======

Global routing ended without overflow, and every detailed routing with 0
violations. The lane's ECO round kept 8 ps of hold in hand and ended at
+5.8 ps of hold, where run R44 had missed by 0.2 ps with 4 ps. Its setup
ended at +2.2 ps, 7.8 ps under run R44's, after a global route 22.5 ps
lower than R44's. Those paths were not read. The frame partition's routed reading (-77.2 ps) is close to run
R44's (-83.8 ps) with a TNS a fifth as large. Its third round read +18.1 ps
before its routing and +12.1 ps after it, 6.0 ps lost to routing every net
again (the open item of runs R40 and R44).

3 Top
=====

The partitions, narrower than in run R40, stand as below. The frame
partition's east edge is 12.0 um west of the notch, and the channels are
7.992 to 8.208 um wide.

::

   [INFO MPL-0035] Macro u_lane0 placed. Bounding box (1.080um, 8.640um), (44.712um, 180.360um). Orientation MY
   [INFO MPL-0035] Macro u_lane1 placed. Bounding box (52.704um, 8.640um), (96.336um, 180.360um). Orientation MY
   [INFO MPL-0035] Macro u_frame placed. Bounding box (104.544um, 8.640um), (194.400um, 180.360um). Orientation R0
   [INFO MPL-0035] Macro u_lane2 placed. Bounding box (202.608um, 8.640um), (246.240um, 180.360um). Orientation R0
   [INFO MPL-0035] Macro u_lane3 placed. Bounding box (254.448um, 8.640um), (298.080um, 180.360um). Orientation R0

4 Sign-off
==========

The sign-off command passed at every level (SIGNOFF PASS for
``mse_lane``, ``mse_frame`` and ``mse_tx``), with the figures below from
its record. The top's three ECO rounds read +18.6/-1.8 ps, +15.5/+3.6 ps and,
in the fast corner's session, +7.2 ps of hold.

.. table:: Run R47, sign-off figures

   ========== ============ =========== ============ ===========
   Level      Setup (ps)   Hold (ps)   Synth cells  Die (um2)
   ========== ============ =========== ============ ===========
   mse_lane   +2.2         +5.8        30,455       7,492.5
   mse_frame  +12.1        +6.1        47,314       15,430
   mse_tx     +16.2        +7.2        5,510        118,336
   ========== ============ =========== ============ ===========

The own checks then stopped at the four-state simulation. Its conversion
(Yosys ``read_slang``) refused the RTL, because a check register of the
frame lookup was used in an assertion above its declaration::

   ../rtl/frame/mse_frame_lookup.sv:632:58: error: identifier 'class_encrypt' used before its declaration

The scan flush passed on every level, and the physical checks and flat
timing ran (setup +2.2 ps at SS and +159.2 ps at FF in ``func``, hold
+17.9 ps at SS and +5.8 ps at FF). The routed-netlist workload did not run.
The RTL of this run has the two frame path faults of section 5, so it was
not taken as a release, and run R48 lays out the repaired RTL.

5 Repair Tried
==============

Two faults of the frame path were found on this RTL, and each has a listed
testbench run (Test Plan, section 8). A repair of the inserter was tried on
a copy outside the tree. A frame that ends before its SecTAG does not wait
for its decision, and when its encrypt decision had arrived while its INFO
still waited for room in the message queue, its last beat cleared the
decision, so that neither its INFO nor its END was sent and its slot was
never released. Keeping such a decision until its INFO is sent made
``short_pressure`` pass with seeds 1, 2 and 5 to 8, but seeds 3 and 4 ended
on a wrong ICV byte (frame 278, "output byte 218 is 16, expected 01"),
which was not explained, so the repair is not in the tree. For the first
fault, a committed frame with no secure data should not take a context
slot. That needs a commit without a slot, and the frame's end can come
after its decision, so it was not attempted.

Both faults are repaired in the RTL of run R48.
