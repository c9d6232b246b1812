==========================================
Run R13: Top Level, First Tree and Routing
==========================================

1 Run
=====

The top was placed against the routed partitions' views (the lane of run
R11 and the frame partition of run R12) and taken into the clock tree and
global routing. The partitions' clock pins are sinks whose insertion delay
their views give, and the SRAMs' clock pins were joined to the nearest
ungated leaf after the tree.

2 Findings
==========

Placement already missed by 144 ps, from the register core's data register
to the table address registers beside the SRAMs, through a BUFx2 that drove
41.5 fF with 343 ps of slew. After the tree the top's registers were spread
far apart, as listed below (slow corner, placement parasitics).

.. table:: Top clock latency by branch after the tree

   ====================================== ======== ========== ===========
   Branch                                 Flops    Mean (ps)  Range (ps)
   ====================================== ======== ========== ===========
   ``clk``, ungated                       348      688.8      357 to 874
   ``clk``, broadcast register gate       865      622.6      612 to 636
   ``clk``, staging word gates            16 x 32  606 to 689 n/a
   ``mgmt_clk``                           91       350.8      343 to 373
   ====================================== ======== ========== ===========

Hold at the SRAMs' write data inputs then missed by 235 ps after the tree,
and hold repair stopped at its buffer limit (RSZ-0060) after 5,644 buffers;
the stage now goes on past that limit. Setup after repair was -89 ps, the
worst at the frame input pin of the frame partition. Global routing left
681 overflows in M6 gcells of no capacity beside the second SRAM (x =
38.2 um), on nets of the H-power read word, and stopped (GRT-0116), so the
top now lets the detailed router clear them. Its repair after global
routing found 762 hold endpoints, the worst -353 ps, again at the SRAM
write data.

After those overflows were let through and hold repair on global route
parasitics was left out (it ran over 15 minutes without a step), the
repair after global routing ended at -352 ps of setup and hold, and
detailed routing stopped at pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_lane1/clk (mse_lane).

The lane's clock pin is a 24 nm wide M5 shape on its south edge. The top's
M5 tracks start at 12 nm with a 48 nm pitch. A track runs through the
middle of the pin on lanes 0, 2 and 3 and on the frame partition, but on
lane 1 (x = 96.600 to 96.624 um) the nearest tracks passed just outside
it. The top's floorplan now moves each partition east by the smallest step
that puts a track near the middle of all its M3 and M5 pins (lane 1 by
18 nm), and the top was run again from placement.

.. table:: Second top run

   ================= ============ ============ =================================
   Stage             Setup (ps)   Hold (ps)    Note
   ================= ============ ============ =================================
   Placement         -17.3        n/a          TNS -45 ps
   Tree, repaired    -74.9        -6.1         3,221 hold buffers
   Global route      -297.5       -93.9        no overflow, after repair
   Detailed route    stopped      stopped      DRT-0073 on ``u_lane1/clk``
   ================= ============ ============ =================================

The same error stopped detailed routing again with the pin 6 nm off its
track: a via on a 24 nm pin needs the track through its middle. The
floorplan now centres every vertical-layer pin exactly on a track (lane 1
moves 24 nm), and in a third run pin access passed and detailed routing
began, as listed below.

.. table:: Third top run

   ================= ============ ============ =================================
   Stage             Setup (ps)   Hold (ps)    Note
   ================= ============ ============ =================================
   Placement         -221.8       n/a          TNS -255 ps
   Tree, repaired    -54.4        -81.4        5,649 hold buffers, limit reached
   Global route      -107.5       -128.5       no overflow, after repair
   Detailed route    running      running      2,913 violations at 30% of the
                                               first pass, 13 minutes in
   ================= ============ ============ =================================

Detailed routing had not finished when this record was written, so the top
still has no routed database, GDS or sign-off run. The placements of the
second and third runs differ by 200 ps on the same netlist, which shows
how little the top's timing-driven placement holds its worst paths.

3 Cause and next step
=====================

The tree builder balanced the top's registers against the partitions'
insertion delay of about 280 ps with long delay chains, but not its gated
branches or the SRAMs that were joined after, so the top's own skew is
several hundred picoseconds. Buffers cannot repair such a hold miss. The
next top run needs its SRAMs and clock gates placed on the balanced tree,
and a tree built with the partitions' pins reached early by their
insertion delay in a way that keeps the top's own branches together.
