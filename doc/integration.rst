========================
MSE-TX Integration Notes
========================

1 Block
=======

MSE-TX is delivered as one hard block, ``mse_tx``, that contains the frame
partition, the four cipher lanes and the top's four table SRAMs. Its outline
is an L inside a 344 x 344 um square, and the notch at the northeast is left
for the port's MAC and PCS. The frame enters on the west edge and leaves on
the notch's inner edge, so the MAC abuts the frame output. The register
port, clocks, resets and scan pins are on the south edge.

Every figure in these notes was measured on run R40, the clean-checkout
build in which every level signed off, unless another run is named beside
it. Figures that rest on the SRAMs' typical-only Liberty
are marked as estimates.

1.1 Outline and keep-out
------------------------

The outline of the routed top is given below. Coordinates are in um from
the die's southwest corner with the block placed R0.

.. table:: Outline of mse_tx

   =========================== =================================================
   Item                        Value
   =========================== =================================================
   Bounding box (die)          344.0 x 344.0 um, 118,336 um2
   Notch for the MAC and PCS   x 206.4 to 344.0 um, y 189.2 to 344.0 um
                               (137.6 x 154.8 um)
   South leg                   x 0 to 344.0 um, y 0 to 189.2 um
   West leg                    x 0 to 206.4 um, y 189.2 to 344.0 um
   Core                        x 1.08 to 319.194 um, y 1.08 to 342.9 um
   Routing layers used         M2 to M7 for signals, M8 and M9 for supply
   =========================== =================================================

The notch holds no cell of the block, and its routing obstructions cover
M1 to M9 and Pad, so no wire of the block enters it. The MAC and PCS may use
the whole notch on every layer. The two legs are a keep-out for the chip on
M1 to M9, because the block's signal wires reach M7 and its supply mesh
takes M8 and M9 over the whole core. The block has no wire on Pad. The
hand-off LEF is written with an obstruction over each leg on every layer
that the block occupies, cut away from the notch, so the notch stays free
in the abstract as well. The strip of the south leg east of the core
(x 319.194 to 344.0 um) has no rows but belongs to the block.

1.2 Edges
---------

The pin groups by edge are listed below. Positions of every pin are given
in section 2.

.. table:: Pin groups by edge

   ================================= ======================================== ========
   Edge                              Pins                                     Layers
   ================================= ======================================== ========
   West (x = 0)                      Frame input ``s_axis_*``, y 183.7 to     M4, M6
                                     219.0 um, above the partition row
   Notch inner edge (x = 206.4 um)   Frame output ``m_axis_*``, y 191.9 to    M4, M6
                                     212.6 um, just above the notch's foot
   South (y = 0)                     Register port ``reg_*``, x 150.0 to      M5, M7
                                     199.2 um
   South (y = 0)                     ``clk``, ``rst_n``, ``mgmt_clk``,        M5, M7
                                     ``mgmt_rst_n``, x 217.6 to 230.8 um
   South (y = 0)                     Scan pins, x 14.7 to 296.5 um, each      M5
                                     under the chain that it serves
   ================================= ======================================== ========

The frame output pins face the MAC across the notch's inner edge, and the
output budget (section 4.3) assumes that the MAC's input registers abut
them. The frame input comes from the egress pipeline, which stands two
partitions away, and its budget allows for that wire.

2 Pins
======

The tables of this section are generated from the routed top's DEF by
``scripts/pin_table.py``, run from the project's root:

::

   python3 scripts/pin_table.py build/flow/mse_tx/final.def doc/integration_pins.rst

.. include:: integration_pins.rst

3 Power
=======

3.1 Supply pins
---------------

The supply pins are the straps of the top's M8 and M9 mesh (section 2). Every
strap is 1.6 um wide, and the straps of one net stand at a pitch of 10.8 um,
with VSS 2 um west or south of VDD. The M9 straps run north to south. In the
west leg they span the whole core height, and under the notch they end at
y = 188.2 um. The M8 straps run east to west. They cross the west leg at
the same pitch from y = 186.7 um up, run short in the channels beside the
partitions, and one strap of each net runs along the south edge. Over the
partitions there is no M8, because each partition's M6 supply straps are
joined directly from the M9 straps. The grid is described in the Floorplan and Clocking
Notes, section 6.

The chip's grid must meet every M9 strap of both nets (32 VDD and 32 VSS)
from above, through V9 from Pad, which is the only layer above M9 in the
kit's stack. The block's static IR drop was computed with an ideal supply on
these 64 straps, so the drop of the chip's own grid up to them
comes on top of the figures below.

3.2 Static IR drop
------------------

The static IR drop of each level from its sign-off, and the sum of the top
and the worst partition on each rail, are listed below against the
specification's 3%. The drop of the levels adds because the partitions hang
from the top's grid, so the specification shares the 3% out as 2% for the
top and 1% for each partition.

.. table:: Static IR drop, run R40

   ============== ========= ========= ========= ====================================
   Level          Limit     VDD       VSS       Worst point
   ============== ========= ========= ========= ====================================
   mse_tx         2%        1.032%    1.089%    Salt table SRAM clock buffer
                                                (8.5, 341.6 um), 7.62 mV on VSS
   mse_frame      1%        0.573%    0.576%    Beat delay line SRAM
                                                (70.4, 17.0 um in the partition)
   mse_lane       1%        0.366%    0.347%    Clock buffer (30.8, 133.7 um in the
                                                lane)
   Sum            3%        1.605%    1.665%    Top plus the frame partition
   ============== ========= ========= ========= ====================================

The figures come from the sign-off ``ir`` check of each level and the
summing script (``make -f scripts/Makefile.phys ir-drop``). The drop is
computed from the power of the sustained workload at TT (section 7), and the
SRAMs' share rests on their typical-only Liberty, so every IR figure is an
estimate.

4 Clocks
========

4.1 Insertion delay
-------------------

The clock insertion delay from the ``clk`` and ``mgmt_clk`` pins to the
registers of every level is listed below as minimum, mean and maximum in ps.
It was measured on the routed netlists and extracted parasitics of all three
levels in one flat OpenSTA session per corner, with the functional
constraints and propagated clocks. The SPEF is the flow's final extraction,
which equals sign-off's at every corner, since the kit has one set of
extraction rules. A register's delay is the midpoint of its early and late
arrival, which cancels the SDC's 5% derates.

.. table:: Clock insertion delay, run R40 (ps, minimum / mean / maximum)

   ========== ====================== ======== ===================== ===================== =====================
   Clock      Registers              Count    SS                    FF                    TT
   ========== ====================== ======== ===================== ===================== =====================
   clk        Top                    1,716    433.8 / 464.9 / 572.5 265.7 / 285.6 / 364.5 326.6 / 350.4 / 439.1
   clk        Frame partition        8,099    492.1 / 510.5 / 525.9 299.3 / 311.1 / 324.1 369.5 / 383.4 / 397.2
   clk        Lane 0                 4,516    468.2 / 483.9 / 504.2 281.6 / 293.3 / 306.7 349.0 / 362.2 / 377.7
   clk        Lane 1                 4,516    465.9 / 481.5 / 501.9 279.2 / 291.0 / 304.3 346.6 / 359.9 / 375.3
   clk        Lane 2                 4,516    490.7 / 506.3 / 526.7 285.0 / 296.8 / 310.1 359.1 / 372.3 / 387.8
   clk        Lane 3                 4,516    492.1 / 507.7 / 528.1 286.4 / 298.2 / 311.5 360.6 / 373.9 / 389.3
   clk        All registers          27,879   433.8 / 497.5 / 572.5 265.7 / 299.0 / 364.5 326.6 / 370.8 / 439.1
   clk        SRAM clock pins        7        438.8 / 482.2 / 515.5 275.3 / 299.3 / 320.9 334.4 / 365.6 / 388.6
   mgmt_clk   Top                    91       213.6 / 217.8 / 221.5 135.2 / 137.7 / 140.1 164.1 / 167.2 / 170.1
   ========== ====================== ======== ===================== ===================== =====================

The session is run from the project's root, once for each corner (``slow``,
``fast`` or ``typical``), and writes ``build/integration/insertion_CORNER.txt``:

::

   INSERTION_CORNER=typical sta -no_init -no_splash -threads 2 -exit \
     scripts/report_insertion_delay.tcl

The SDC's driving cell (BUFx4_ASAP7_75t_R) sets the slew at the pins, and
the arrival at the pins is 0 in these sessions, so the figures start at the
pin. Every loaded driver of the clock network was annotated. The session
fails on a missing netlist or SPEF and on a clock net without parasitics.

``clk`` and ``mgmt_clk`` are asynchronous to each other and need no
balancing against each other. Both run at 200 MHz in the shift mode, each
from its own pin.

4.2 Clock arrival for the chip's tree
-------------------------------------

The port budgets count from a register of the block at the mean clock
arrival, so the chip's registers that launch ``s_axis_*`` and capture
``m_axis_*`` must be clocked at about that arrival. Two means apply, listed
below. The top's sign-off and the hand-off constraints count from the
register nearest the mean of the top's own registers, because they see the
partitions as Liberty views. Flat timing counts from the register nearest
the mean of every register of the three levels.

.. table:: Reference arrivals of the port budgets, run R40 (ps after the pin's edge)

   ========== ======================================== ========= ========= =========
   Clock      Reference                                SS        FF        TT
   ========== ======================================== ========= ========= =========
   clk        Mean of the top's registers (sign-off,   464.9     285.6     350.4
              hand-off SDC)
   clk        Mean of all registers (flat timing)      497.5     299.0     370.8
   mgmt_clk   Mean of the top's registers              217.8     137.7     167.2
   ========== ======================================== ========= ========= =========

Setup of the frame inputs was met at the later reference (+1.4 ps in flat
timing at SS) and their hold at the earlier one (+5.5 ps at FF in the
top's sign-off). Flat timing gave the frame inputs 18.3 ps of hold at FF,
which leaves 4.9 ps at the earlier reference. For the frame outputs the
tighter end of each check is the other way round, and both checks passed.
Because these slacks move one for one with the reference, the chip's
registers that drive the frame inputs and capture the frame outputs must be
clocked between the two references at each corner. In the chip's tree the
``clk`` pin is therefore balanced as a sink with an insertion delay inside
that window, which is 32.6 ps wide at SS, 13.4 ps at FF and 20.4 ps at TT.
The register port is asynchronous to ``clk`` and counts from the
``mgmt_clk`` mean alone.

The block's own skew at its port registers was 30.4 ps on ``clk`` and
4.2 ps on ``mgmt_clk`` in the top's sign-off, against the specification's
42.7 ps (5% of the period) and 500 ps.

4.3 Port budgets
----------------

The delays that the functional constraints assume outside the block are
listed below. Each counts from the reference of section 4.2 on the clock
named. Every input is driven by a BUFx4_ASAP7_75t_R, every output drives
4 fF, and the clock uncertainty is 25 ps for setup and 10 ps for hold.

.. table:: Port delays outside the block, func (ps)

   ================================== ======== ======= ======= ==============================
   Ports                              Clock    Maximum Minimum Outside path
   ================================== ======== ======= ======= ==============================
   ``s_axis_*`` inputs                clk      460     0       Egress pipeline launch to pin
   ``s_axis_tready``                  clk      460     0       Pin to egress pipeline capture
   ``m_axis_*`` outputs               clk      300     0       Pin to MAC capture
   ``m_axis_tready``                  clk      300     0       MAC launch to pin
   ``reg_*``                          mgmt_clk 4000    0       Both directions
   ``scan_in``, ``scan_out`` 0 to 11  clk      400     0       Checked in func only
   ``scan_in``, ``scan_out`` 12 to 14 clk      300     0       Checked in func only
   ``scan_in``, ``scan_out`` 15       mgmt_clk 4000    0       Checked in func only
   ================================== ======== ======= ======= ==============================

Inside the block, a frame input keeps 853.333 - 25 - 460 = 368.3 ps from the
pin to its register, and a frame output reaches its pin within
853.333 - 25 - 300 = 528.3 ps of the reference. ``rst_n`` and ``mgmt_rst_n``
are asynchronous. Each is bounded to 853.333 ps from its pin to the
registers that it reaches, with clock latency ignored, and has no hold
check. In the shift mode every top port has 2000 ps outside. The full
derivation of the budgets is in the Floorplan and Clocking Notes, section 8.

5 Resets
========

Both resets are active low and may be asserted at any time, asynchronously
to their clocks. Each passes a two-stage synchronizer in its own domain,
and the logic behind it is then reset synchronously. The minimum lengths
below come from the Interface Datasheet, section 2.2.

.. table:: Resets

   =========== ========= =============== ===================================================
   Pin         Domain    Minimum length  Clears
   =========== ========= =============== ===================================================
   rst_n       clk       16 clk cycles   Frame path, partitions, table control, counters,
                                         SA attributes, STATUS, core side of the register
                                         crossing
   mgmt_rst_n  mgmt_clk  4 mgmt_clk      Management side of the register crossing
                         cycles
   =========== ========= =============== ===================================================

Each minimum length counts cycles of the pin's own clock while that clock
runs, since a synchronous reset does nothing while its clock is stopped.
The chip's reset controller must therefore keep ``clk`` running through
``rst_n`` (``mgmt_clk`` through ``mgmt_rst_n``), or assert the reset again
once the clock runs. A power-on sequence that releases ``rst_n`` as the PLL
starts ``clk`` leaves the partitions unreset, with SA attributes at random.

The Interface Datasheet sets no order between the two resets. Each may be
asserted alone or with the other, and the effect of each alone is given in
its section 2.2. ``s_axis_tready`` stays low until every partition has left
reset, and after a core reset the core side takes no register request for
32 ``clk`` cycles. SRAM contents and the staging register are not cleared, but every
SA is invalid after a core reset until software sets its VALID bit.

A core reset in mid-frame cuts both streams, which places two duties on the
chip (Interface Datasheet, section 2.3):

- The MAC transmit path behind ``m_axis_*`` must be reset together with
  ``rst_n``, so that the cut output frame, which has no ``tlast``, is not
  joined to the next one.
- The egress pipeline stage that drives ``s_axis_*`` must be reset together
  with ``rst_n``, drop the remaining beats of the cut frame and resume at
  the first beat of a frame. The block takes the first beat accepted after
  a reset as the start of a frame.

In the shift mode ``scan_mode`` bypasses both synchronizers.

6 Scan
======

The block has 16 scan chains, none of which mixes clocks. Every flop is on
a chain except the first stage of each synchronizer (four at the top). The
chains are listed below with their lengths in flops.

.. table:: Scan chains, run R40

   ========= ============================================ ========= ==========================
   Chains    Through                                      Clock     Flops per chain
   ========= ============================================ ========= ==========================
   0 to 7    Lanes 0 to 3, two chains each, lane 0 first  clk       2,258
   8 to 11   Frame partition                              clk       2,024, 2,025, 2,025, 2,025
   12 to 14  Top, core-clock flops                        clk       571, 571, 572
   15        Top, management-clock flops                  mgmt_clk  89
   ========= ============================================ ========= ==========================

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. A lane has two
chains and the frame partition four on their own scan ports, which the top
joins to chains 0 to 11. The control pins are listed below. Both clocks run at 200 MHz from their own pins during
shift.

.. table:: Scan control pins

   =========== ============================= ======= =======
   Pin         Use                           func    shift
   =========== ============================= ======= =======
   scan_en     Shift enable, and the test    0       1
               enable of every clock gate
   scan_mode   Bypasses the reset            0       1
               synchronizers
   =========== ============================= ======= =======

Each chain was flushed with 0 errors on the final netlists of every level
(``make -C sim scan``). The top's sign-off met setup by 427.6 ps at SS and
hold by 5.5 ps at FF in the shift mode. A scan flop (SDFH) has only an
inverted output, so each link inverts the shifted bit, and the pattern tool
must expect the inversion.

7 Power
=======

The power of each level at TT on the sustained workload (the testbench's
``test=workload``, 16.77 us at 1.171875 GHz) is listed below from the
sign-off ``power`` check. The activity comes from a simulation without
cell delays, so glitch power is left out. The top's figure holds the whole
block, with each partition counted at the power of its own run.

.. table:: Power at TT on the workload, run R40 (mW)

   ================== ========= ============================================
   Level              Power     Content
   ================== ========= ============================================
   mse_lane           8.87      Clock 2.27, flops 3.02, logic 3.58
   mse_frame          40.85     Of which 17.02 in its three SRAMs (estimate)
   mse_tx, own cells  2.20      Clock 1.42, flops 0.51, logic 0.27
   mse_tx, SRAMs      24.14     Four table SRAMs (estimate)
   mse_tx, block      102.66    Top, frame partition and four lanes
                                (4 x 8.87)
   ================== ========= ============================================

Each SRAM is counted at the power of the kit's typical-only Liberty on the
workload plus the specification's figure for it (3 mW per 256x256, 2 mW per
256x128, 1.5 mW per 256x64 and 1 mW for the 64x64), which the sign-off
configuration adds. The SRAM figures are therefore estimates, and so is
every total that holds them.

8 Limits of the Views
=====================

The hand-off views have the limits listed below. Flat timing of the netlists
and SPEF of every level (Floorplan and Clocking Notes, section 13) covers
the first one, and it passed in run R40.

- The partitions' timing models have scalar input arcs. On run R26's frame
  partition the slow view gave ``s_axis_tvalid`` -26.2 ps of setup where the
  partition's own timing gave -5.2 ps, and a slow slew at the pin is not
  seen. The top's sign-off, which reads these views, is about 20 ps
  optimistic on partition inputs (Floorplan and Clocking Notes,
  section 11.2).
- The SRAMs have a typical-only Liberty view. Their timing carries a 10%
  derate at every corner, and every timing, power and IR figure that rests
  on them is an estimate. The kit has no layout for them, so their cells are
  empty in every GDS.
- The top's timing model is written from the functional constraints alone,
  one corner per session and without the input driving cell, which the model
  would otherwise count into every arc. It holds only the arcs between the
  pins and the registers next to them, so it leaves out the shift mode and
  the paths inside the block, and a Liberty model carries none of the SDC's
  exceptions, such as the bound on the reset pins. The chip must time the
  shift mode from the netlist, SPEF and shift-mode SDC. The model is
  written by the same command as the partitions' models and reads the frame
  partition through its view, so its frame input arcs carry the same scalar
  limit. That has not been checked on the top's model itself.
- The SPEF of all three corners comes from the kit's single set of
  extraction rules, so the SS, FF and TT files of a level are the same.

9 Hand-Off Files
================

The hand-off views are written by ``make handoff`` after ``make signoff``
has signed off every level, and the same target reads each view back in a
fresh session. They are written into ``build/handoff/`` as listed below,
where LEVEL is ``mse_lane``, ``mse_frame`` or ``mse_tx``.

.. table:: Hand-off files

   ======================================== ================================== =================
   File                                     Content                            Corners, modes
   ======================================== ================================== =================
   ``LEVEL/LEVEL.gds``                      Layout, the top with the           n/a
                                            partitions merged
   ``LEVEL/LEVEL.lef``                      Abstract, the top's with the       n/a
                                            notch left open
   ``LEVEL/LEVEL.v``                        Routed netlist                     n/a
   ``LEVEL/LEVEL_CORNER.lib``               Timing model                       SS, FF, TT
   ``LEVEL/LEVEL_CORNER.spef``              Extracted parasitics               SS, FF, TT
   ``LEVEL/LEVEL_MODE_CORNER.sdc``          Constraints with the port budgets  func and shift,
                                            written out as values              SS and FF
   ``manifest.tsv``                         Every file with its size, SHA-256, n/a
                                            source and commit
   ======================================== ================================== =================

The commands are run from the project's root:

::

   make -j3 signoff
   make handoff

``make handoff-check`` repeats the read-back on views already written.

The figures in these notes were measured on the build's own databases and
sign-off outputs (``build/flow`` and ``build/signoff``), from which the
hand-off views are copied or written. No figure was read from the hand-off
views themselves.
