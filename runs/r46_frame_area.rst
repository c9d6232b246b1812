===================================================
Run R46: Partition Outlines of the Repaired RTL
===================================================

1 Cause
=======

The frame path repair of run R45 grew the frame partition's synthesized
area from 7,414.3 to 8,246.9 um2, most of it in the ICV queue of eight
128-bit entries (1,152 flops with its head register). The flow sizes each
partition from its scan netlist at the starting utilization, and the
floorplan of the R45 netlist read as follows.

::

   floorplan: cells 7313.8 um2, macros 1638.6 um2, die 104.112 x 171.720 um,
     core 101.952 x 169.560 um, utilization 51.8%
   floorplan: cells 4308.2 um2, macros 0.0 um2, die 46.224 x 171.720 um,
     core 44.010 x 169.560 um, utilization 57.7%

The frame partition's die of 17,878 um2 is far past its die area goal of
16,023.6 um2, and the lane's 7,937.6 um2 is past its goal of 7,863.5 um2
(the HALT logic added 241 cells to a lane that had 9 um2 of room).

2 Fix
=====

A probe outside the testbench counted, on the R45 RTL, the ICVs queued
and not yet sent in every cycle of the twelve bench runs. With
``m_axis_tready`` high for the last 64 cycles the queue never held more
than one. Only the back-pressure of the ``flow`` run took it to three.
The queue is therefore replaced by one ICV register. A complete ICV moves
from its slot to the register when the register is free or read in that
cycle, and the slot is released as it moves. Under back-pressure a second
complete ICV waits in its slot, which holds the next broadcast to that
slot (a stall case that the Interface Datasheet, section 3.2, lists).
The same twelve runs on the new RTL printed the same lines as on the R45
RTL, apart from the simulator's own timing. The probe also counted the
cycles in which a complete ICV waited in its slot: 847 in ``flow``, 1,691
in ``frame_path``, 41 in ``mismatch`` and 3,209 in ``mixed``, where a
broadcast was held for 102 cycles, 100 of them behind such an ICV. The
broadcast hold, which no run reached with the queue, is therefore reached
by the testbench.

ABC buffers fanout without wire lengths, and those buffers were counted in
the area that sizes the outline. They are now removed before the outline
is sized, and placement repair buffers the placed wires again. On the R45
floorplans ``remove_buffers`` took the following.

::

   frame partition: [INFO RSZ-0026] Removed 5709 buffers.  7387.9 -> 6967.3 um2
   lane:            [INFO RSZ-0026] Removed 2638 buffers.  4354.0 -> 4105.8 um2

3 Result
========

The figures before and after are listed below (synthesis of the present
RTL, floorplans of run R47).

.. table:: Frame partition and lane before and after

   =========================== ============= ============= =============
   Figure                      R45 RTL       Present RTL   Goal
   =========================== ============= ============= =============
   Frame synthesized area      8,246.9 um2   7,470.6 um2
   Frame flops                 9,220         8,191
   Frame cells at synthesis    53,843        47,317
   Frame scan netlist at start 7,313.8 um2   6,076.0 um2
   Frame die                   104.112 um    89.856 um     16,023.6 um2
                               (17,878 um2)  (15,430 um2)
   Lane scan netlist at start  4,308.2 um2   4,060.0 um2
   Lane die                    46.224 um     43.632 um     7,863.5 um2
                               (7,937.6 um2) (7,492.5 um2)
   =========================== ============= ============= =============

The repaired frame partition is now 289 cells and 56.3 um2 of synthesized
area over the RTL of commit 901dd1f. The testbench, coverage and mutants
were run again at every level on the present RTL (Test Plan, section 5).

4 Lane Clock Gates
==================

The first lane layout of this RTL (kept outside the build) read -59.5 ps
of setup after global route, at the enable of the keystream head entry's
clock gate. The path ran from the HALT limit on the message input through
an adder (limit + 4), a comparator and the AES unit's cancel to its done,
which enables both keystream clock gates and feeds the keystream reports.
The gates' clock arrives 130 to 160 ps ahead of the registers', and the gate
takes 54 to 66 ps of setup.

::

   Startpoint: blk_out_data[1]$_DFF_P_
   Endpoint: u_keystream/u_head_icg.u_cell (rising clock gating-check end-point)
     1016.1   data arrival time
      987.9   data required time
      -28.2   slack (VIOLATED)    (placement parasitics, first layout)

The running block's number was then taken from the counter alone
(counter - 4), so that the limit meets only a comparator. The second layout
still read -98.6 ps after the tree at the same gate, through the comparator
and the cancel. The two gates now open on the AES unit's last round,
cancelled or not. A cancelled round loads its block into an entry that is
empty in the next cycle, and an entry is always free then, because a block
starts only with room for it (a lane assertion checks this). The third
layout is run R47.

.. table:: Lane setup slack by layout (ps, flow's own readings)

   ==================== ========== ========== ==========
   Stage                First      Second     Third
   ==================== ========== ========== ==========
   Placement            -3.8       -2.9       -5.7
   Clock tree           -46.2      -98.6      -10.5
   Global route         -59.5      not run    -23.0
   ==================== ========== ========== ==========

Both changes keep the lane's function. The bench passes on each, and the
mutant check drew a fifth survivor on the third, which a new part of the
``frame_path`` run catches (Test Plan, section 8, ``mismatch_follow``).
