======================================================
Run R09: First Clock Trees and Late Clock Gate Enables
======================================================

1 Cause
=======

The first clock trees were built on the placed partitions of run R08 with
BUFx12 LVT buffers on M4 to M6, then setup and hold were repaired at the
slow and fast corners. Every clock gate's clock pin arrived about 150 ps
ahead of its registers' clock pins, which is the delay of the gate and of
the subtree below it. The lane's registers spread from 275 to 317 ps, but
its gates sat at 125 to 166 ps. Every enable that came from a port or from
deep logic therefore missed.

.. code-block:: text

   Startpoint: ph_in_valid (input port clocked by clk)
   Endpoint: u_ghash/u_datapath_icg.u_cell (rising clock gating-check end-point clocked by clk)
     528.3  837.7 ^ input external delay
      98.6 1044.8 v u_ghash/_11743_/Y (OR4x1_ASAP7_75t_L)
      16.5 1061.2 v u_ghash/u_datapath_icg.u_cell/ENA (ICGx1_ASAP7_75t_R)
       0.2 1002.7 ^ u_ghash/u_datapath_icg.u_cell/CLK (ICGx1_ASAP7_75t_R)
     -76.9  900.8   library setup time
            -160.4  slack (VIOLATED)

The worst enables per gate, after the tree and before repair, are listed
below.

.. table:: Lane clock gate enables after the first tree

   ==================================== ============ ==============================
   Gate                                 Slack (ps)   Enable came from
   ==================================== ============ ==============================
   ``u_ghash/u_datapath_icg``           -162.6       ``ph_in_valid`` port
   ``u_keystream/u_aes/u_datapath_icg`` -152.1       start decision, 13 cells
   ``u_keystream/u_second_icg``         -135.6       ``lane_id`` port, 14 cells
   ``u_keystream/u_head_icg``           -130.2       ``lane_id`` port, 14 cells
   ``u_broadcast_icg``                  -50.6        ``bc_in_valid`` port
   ``u_context`` slot gates             +259.4       broadcast registers
   ==================================== ============ ==============================

The frame partition's two broadcast station gates, enabled by
``bc_in_valid``, missed by 213 ps. Fixed clusters of 20 sinks within 40 um
also left 180 ps between the gated branches, while the tree builder's own
clustering kept the lane's registers within 42 ps. The lane's repair after
the first tree ended at -92.8 ps and the frame partition's at -136.8 ps.

2 Fix
=====

Every gate's enable now comes from registers through a few cells. The lane
registers its number and its block decode at its input station, the AES
gate opens on the keystream's ``current_valid`` register, which covers every
start, and the GHASH sum is marked spent after its hash leaves rather than
cleared, so that gate opens only on a start or a running multiply. The
broadcast stations in the lanes and the frame partition run on the free
clock, since the top holds the context between frames, and the frame
partition has one station bank for both chains. The frame partition's
register request is taken in every idle cycle. The tree builder now
chooses its own clusters. The testbench passed all runs with the workload
figures unchanged (1000 permille, no extra stall, 31 cycles).

3 Figures
=========

The table below gives worst setup and hold slack after the tree and repair,
from placement parasitics.

.. table:: After the tree, before and after the fix

   ========== ========== ============ ============ =========== ============
   Level      Run        Setup (ps)   TNS (ps)     Hold (ps)   Hold buffers
   ========== ========== ============ ============ =========== ============
   mse_lane   R09 first  -92.8        -4,262.3     +1.8        5,448
   mse_lane   R09 fixed  -0.3         -0.3         +7.0        5,675
   mse_frame  R09 first  -136.8       -7,267.5     +2.7        n/a
   mse_frame  R09 fixed  -40.3        -481.6       -5.1        48
   ========== ========== ============ ============ =========== ============

The fixed frame partition then missed on port paths, which run R10 records.
The lane's hold buffers sit mostly on its 1,286 chain inputs, whose minimum
input delay is 0, and on scan links. Its database from the first tree was
lost when the stage script was edited during the run, which OpenROAD reads
as it goes.
