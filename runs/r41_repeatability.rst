=====================================================
Run R41: Repeatability of the Partition Flow Stages
=====================================================

1 Experiment
============

Runs R38 and R40 ran the same flow at the same thread counts from clean
checkouts at two paths, and the lane parted from R38 at its clock tree, the
frame partition at its global route. Run R41 ran each stage of both
partitions again from run R40's own input database of that stage, at the
thread counts of ``make -j3 signoff`` (lane 5, frame partition 10): twice
in one trial folder of the checkout at ``/work/main``, once in a second
checkout at another path, and, for the first findings, with changed
environments. Each run's database was compared with the others and with
R40's by its MD5 checksum. OpenROAD writes identical databases byte for
byte when nothing differs (floorplan, pins, grid, global placement and
global route agreed with R40's across both paths).

2 Findings
==========

The detailed placer's mirroring (``optimize_mirroring``) gave different
databases from one input. In the lane's placement stage it depended on the
process environment: the same stage gave three different placements when
only the length of one unused environment variable changed (1, 7 or 40
characters), and two trial folders whose paths differ in length gave two
more. The wire length after mirroring differed in the first decimal
(187,460.1 against 187,459.6 um), and every later stage then differed.
OpenROAD's result follows its heap layout, and that follows every string
the process holds, among them the environment and the resolved path of each
sourced Tcl file. A link to the checkout does not help, because Tcl resolves
it. In the frame partition's tree stage at ten threads the mirroring also
differed between two runs in one folder with one environment (463,501.3
against 463,501.2 um), so there it is not even repeatable in place.

Synthesis wrote the checkout's path into each cell's source attribute, so
the netlist text differed between checkouts (18,312 lines of the lane's),
though its cells did not.

Detailed routing of the lane from R40's global route gave R40's database
exactly in both checkouts (35 minutes at 5 threads each).

3 Fixes
=======

* Each OpenROAD session runs from ``/`` with the makefiles' exports only: the
  caller's environment and make's own variables are dropped, and the search
  path is fixed (``STAGE_ENV`` in ``flow/Makefile``).
* The flow reaches the checkout through a link in ``/tmp`` named by a hash
  of the checkout's path, so every path in the environment has one length,
  and each session sources copies of the scripts and constraints from a
  folder under that link, so that the resolved paths have one length too.
* Synthesis drops the source attributes from the netlist.
* Placement and the tree stage no longer mirror cells. The cost is 1.3% of
  wire length at placement (lane 189,902 against 187,460 um).

4 Results
=========

Each cell below gives the runs that wrote one database. "Same folder"
means two runs in one trial folder, "other checkout" one run in a second
checkout at another path, both with the fixes of section 3::

   level      stage            same folder   other checkout   R40 flow, no fixes
   mse_lane   floorplan        equal         equal            equal to R40
   mse_lane   pins, grid       equal         equal            equal to R40
   mse_lane   global place     equal         equal            equal to R40
   mse_lane   detail place     equal         equal            3 results by environment
   mse_lane   clock tree       equal         equal            equal to R40
   mse_lane   global route     equal         equal            equal to R40
   mse_lane   detail route     not run       equal            equal to R40
   mse_frame  floorplan        equal         equal            equal to R40
   mse_frame  pins, grid       equal         equal            equal to R40
   mse_frame  global place     equal         equal            equal to R40
   mse_frame  detail place     equal         equal            2 results in 3 runs
   mse_frame  clock tree       equal         equal            3 results in 3 runs
   mse_frame  global route     equal         equal            equal to R40

Slack is unchanged by the environment fixes (lane placement -4.0 ps, tree
+10.4 ps, global route -0.3 ps; frame partition placement +21.7 ps, global
route -29.5 ps from R40's inputs). Without mirroring the frame partition's
tree reads +17.7 ps of setup and +4.0 ps of hold against +17.4 and +3.0 ps.

5 Not run
=========

The lane's detailed route was not run twice in one folder, and the frame
partition's detailed route and the ECO rounds of both partitions were not
repeated, for lack of time (35 to 40 minutes a run, up to 20 GB). Trial
folders with a suffix (``BUILD_SUFFIX``) give their own results, since the
suffix changes the path length. The top level was not tested. Routing only
the nets that an ECO round changes was tried on the lane's first round: the
router reported 7,459 guides that miss a pin and stopped with a
segmentation fault, so the rounds still route every net again.
