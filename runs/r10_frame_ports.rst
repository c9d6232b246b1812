=====================================================
Run R10: Frame Partition Port Paths and Station Banks
=====================================================

1 Cause
=======

With the clock gate enables of run R09 fixed, the frame partition's worst
paths after the tree were all port paths. At the 8 ps hold margin, every
broadcast input had taken a chain of up to four hold buffers, which cost
160 ps at SS against the 200 ps that the band inputs have inside. The ready
decision from ``s_axis_tkeep`` to ``s_axis_tready`` also missed its 200 ps.

.. code-block:: text

   Startpoint: bc_in_key[134] (input port clocked by clk)
   Endpoint: bc_east_key[134]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
     628.3  914.6 v input external delay
      39.5  959.0 v hold15063/Y (BUFx2_ASAP7_75t_R)
      40.7  999.7 v hold12649/Y (BUFx2_ASAP7_75t_R)
      39.3 1039.0 v hold15064/Y (BUFx2_ASAP7_75t_R)
      35.8 1105.8 v hold12650/Y (BUFx2_ASAP7_75t_R)
     -35.1   slack (VIOLATED)

The first fix gave the frame partition one free-running station bank for
both chains, since the gates no longer kept the two banks apart. From the
middle of the 93.7 um partition that bank missed by 93 ps to the far edge's
broadcast pins.

2 Fix
=====

The hold margin is 4 ps and setup is repaired to 20 ps after the tree. The
ready decision lets the beat's keep and last bits select among registered
terms. The frame input's share of the top's band wire is 100 ps, since the
placed top's wire took 77 ps of the 168 ps first given, which leaves 268 ps
inside the partition. Each chain has its own station bank again, as an
instance of ``mse_frame_station`` that synthesis keeps as a module
(``keep_hierarchy``), because two flattened banks with equal inputs are
merged into one.

3 Figures
=========

The table below gives the frame partition's worst setup slack at SS after
placement and after the tree, from placement parasitics.

.. table:: Frame partition port fixes

   ======================================= =========== =========== ============
   Frame partition                         Placed (ps) Tree (ps)   Tree TNS (ps)
   ======================================= =========== =========== ============
   One bank, 200 ps for the frame input    -67.2       not run     not run
   One bank, 268 ps for the frame input    -93.4       not run     not run
   Two kept banks, 268 ps                  -3.9        -33.1       -980.6
   ======================================= =========== =========== ============

After the tree the frame partition's port registers are clocked up to 40 ps
before the mean arrival that the port budgets count from (260 ps against
300 ps), so the frame input still missed by 37 ps and the broadcast inputs
by 29 ps. Run R11 carries the partition through routing from here.
