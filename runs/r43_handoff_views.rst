============================================
Run R43: Hand-Off Views and Their Read-Back
============================================

1 Views
=======

``make handoff`` writes the views that chip integration receives from run
R40's signed-off databases into ``build/handoff``, one folder for each
level, with a manifest, and then reads every view back in fresh sessions
(``scripts/handoff/handoff.sh``, 4 threads, one session at a time). It
took 7 min 37 s and 7 min 54 s in two runs on commit 2918c65. The
checkout held uncommitted changes elsewhere in the repository, which the
manifest's ``checkout`` column records. None of them was in the
constraints, and the views are written from run R40's build, which
nothing rebuilt.

The views come from the sources below. The SPEF of every level is
sign-off's own extraction, and its three corner files are identical
because the kit has one set of RC rules.

.. table:: Hand-off views and their sources

   ======== =============================================== ===============================================
   View     Lane and frame partition                        Top
   ======== =============================================== ===============================================
   GDS      the flow's ``final.gds``, copied                the flow's ``final.gds``, copied; it holds
                                                            both partitions merged under ``mse_tx``
   LEF      the flow's abstract, copied                     written from ``final.odb``, obstructions cut
                                                            to the L (section 4)
   Liberty  the flow's views at SS, FF and TT, copied       ``write_timing_model`` on ``final.odb`` with
                                                            the corner's SPEF (section 3)
   Netlist  ``write_verilog`` from ``final.odb``            as for the partitions
   SPEF     sign-off's ``parasitics/{SS,FF,TT}.spef``       as for the partitions
   SDC      the committed ``func`` and ``shift`` SDC with   as for the partitions
            the port budgets written out, at SS and FF
   ======== =============================================== ===============================================

The netlists leave out the fill, decap and tap cells, which have no
Liberty view, so that a timer reads them without a warning. The GDS keeps
them.

2 Constraints
=============

The committed SDC takes its port budgets from ``at_mean_arrival`` of the
sign-off installation, which picks a reference register when the SDC is
read. ``sdc_values.tcl`` reads each SDC as sign-off does, on the routed
database with the corner's SPEF and the clocks propagated, one corner per
session, and writes it out again without the installation. Every
``[at_mean_arrival clk]`` becomes ``[list -clock clk -reference_pin
[get_pins {...}]]`` with the register picked in that session, the
banner names the corner, and the file ends with ``set_propagated_clock``.
The registers below equal the ones in sign-off's own constraints of run
R40 in all twelve sessions.

.. table:: Reference registers of the port budgets

   ========= ===== ====== ======================================================
   Level     Mode  Corner Register clock pins
   ========= ===== ====== ======================================================
   mse_lane  both  SS     ``u_context/g_slot[0].hpow[176]$_DFF_P_/CLK``
   mse_lane  both  FF     ``u_context/g_slot[1].hpow[144]$_DFF_P_/CLK``
   mse_frame both  SS     ``u_insert/assembly[9]$_DFFE_PP_/CLK``
   mse_frame both  FF     ``u_lookup/attribute[130]$_SDFFE_PN0P_/CLK``
   mse_tx    both  SS     ``u_reg_core.g_stage[8].value[6]$_DFF_P_/CLK``,
                          ``u_reg_mgmt.reg_rdata[6]$_DFFE_PP_/CLK``
   mse_tx    both  FF     ``u_reg_core.g_stage[13].value[22]$_DFF_P_/CLK``,
                          ``u_reg_mgmt.held_address[7]$_DFFE_PP_/CLK``
   ========= ===== ====== ======================================================

The first build of the views read the kit's sequential Liberty as it is
installed. The kit's clock gates put the condition ``(ENA) + (!ENA *
SE)`` on their clock arc, and with ``scan_en`` held at 1 OpenSTA
propagated no clock through them, so every gated register lost its
clock in shift mode. The lane's shift session listed the registers
behind the gates as unconstrained::

   Warning: There are 3004 unconstrained endpoints.
     scan_out[0]
     scan_out[1]
     bc_out_hpow[154]$_DFF_P_/SI

Sign-off reads the sequential cells with that condition removed. The
hand-off sessions now read a copy of the kit's sequential Liberty
without it (``build/handoff/work/liberty``), and the shift-mode figures
moved as below, onto sign-off's.

.. table:: Shift mode with the kit's clock gate arcs and with the condition removed

   ========================================= ======================= ======================= =======================
   Reading                                   Kit Liberty             Condition removed       Sign-off, run R40
   ========================================= ======================= ======================= =======================
   Lane, registers in the mean arrival, SS   1,640 of 4,516          4,516                   n/a
   Lane, reference register, SS              ``bc_out_key[214]``     ``g_slot[0].hpow[176]`` ``g_slot[0].hpow[176]``
   Lane, unconstrained endpoints, SS         3,004                   0                       n/a
   Lane, setup and hold, SS (ps)             +2185.5, +19.9          +2186.8, +18.5          +2186.8, +18.5
   Top, hold at SS and FF (ps)               +40.5, +14.4            +11.4, +5.5             +11.4, +5.5
   ========================================= ======================= ======================= =======================

Chip integration must read the clock gates the same way to time the
block in shift mode.

3 Timing Model of the Top
=========================

Each corner's model is written in an OpenROAD session with that corner
alone, since a session with several gives every view the slow
clock-to-output. The session reads the top's routed database with the
corner's SPEF, the partitions' own Liberty views and the functional SDC
at that corner without ``set_driving_cell``, because the model would
count the input driver into every arc. That session read setup +23.0 ps
and hold +9.1 ps at SS, +182.1 ps and +4.0 ps at FF. Hold at FF is 1.5 ps
below sign-off's +5.5 ps, which times the inputs behind their driver.

A model written this way leaves out the following:

- the partitions' netlists. A path through a partition is its view's
  boundary arc, so the model reads the frame inputs as the views do. Flat
  timing of run R40 read +1.4 ps of setup on ``s_axis`` into the frame
  partition, while the top's own timing on the views read +23.0 ps at
  its worst path;
- shift mode, since the model carries the functional constraints alone;
- the SRAMs' corners. The kit gives them a typical view only, with twice
  the derate, so every arc through an SRAM is an estimate at SS and FF;
- the supplies as supplies. ``write_timing_model`` writes ``VDD`` and
  ``VSS`` as input pins of no capacitance, not as ``pg_pin`` groups.

The partitions' models are the flow's own views, written the same way,
from the flow's ``final.spef`` rather than sign-off's extraction.

4 LEF Outline
=============

The die is the 344 x 344 um square, so the LEF ``SIZE`` is the square,
and the L is given by obstructions. ``write_abstract_lef
-bloat_occupied_layers`` covers the whole square on each of the 16
layers that hold shapes. ``outline_lef.tcl`` cuts each of those to two
rectangles, the south leg (0 to 344 um by 0 to 189.2 um) and the west leg
(0 to 206.4 um by 189.2 to 344 um), and takes the notch's corner from the
floorplan's obstructions in the database. The pins stay as the layout has
them.

An ``OVERLAP`` polygon of the L was tried in the abstract. KLayout read
it, but the kit's technology LEF defines no ``OVERLAP`` layer, and
OpenROAD dropped the macro's whole ``OBS`` section with it::

   [WARNING ODB-0176] error: undefined layer (OVERLAP) referenced

The abstract therefore carries the obstructions alone.

5 Read-Back
===========

Every view is read back in sessions of its own:

- OpenROAD reads the kit's technology and cell LEFs, the level's LEF and
  its Liberty at each corner, and links a wrapper with one instance of
  the block, with one wire for every port of the hand-off netlist. The
  LEF's signal pins, the Liberty's pins and the netlist's ports must be
  the same sets with the same directions, every pin must be connected,
  and the log may hold no warning;
- OpenSTA reads each level's netlist with its SPEF and SDC at SS and FF
  in both modes. No warning may appear between reading the netlist and
  the timing, and no driver of a loaded net may lack parasitics;
- KLayout compares the GDS top cell and its box with the LEF macro, and
  looks up every master placed in the level's database, and in both
  partitions for the top;
- the top's LEF and GDS may hold nothing inside the notch, the GDS die
  area marker excepted.

The link checks passed at every level and corner. The lane has 2,581
signal pins, the frame partition 3,721 and the top 208, and every level
has ``VDD`` and ``VSS`` in the LEF and in the Liberty.

Every timing session read its views without a warning and annotated
every loaded net. Its slack equals sign-off's figure of run R40 to
0.1 ps in all 24 readings.

.. table:: Read-back slack against sign-off of run R40 (ps)

   ========= ====== ====== ======== ======== ======== ========
   Level     Corner Mode   Setup    Sign-off Hold     Sign-off
   ========= ====== ====== ======== ======== ======== ========
   mse_lane  SS     func   +4.1     +4.1     +18.5    +18.5
   mse_lane  FF     func   +151.4   +151.4   +3.0     +3.0
   mse_lane  SS     shift  +2186.8  +2186.8  +18.5    +18.5
   mse_lane  FF     shift  +2326.4  +2326.4  +3.0     +3.0
   mse_frame SS     func   +13.2    +13.2    +20.3    +20.3
   mse_frame FF     func   +72.7    +72.7    +3.5     +3.5
   mse_frame SS     shift  +2101.4  +2101.4  +20.3    +20.3
   mse_frame FF     shift  +2238.8  +2238.8  +3.5     +3.5
   mse_tx    SS     func   +23.0    +23.0    +11.4    +11.4
   mse_tx    FF     func   +176.3   +176.3   +5.5     +5.5
   mse_tx    SS     shift  +427.6   +427.6   +11.4    +11.4
   mse_tx    FF     shift  +594.3   +594.3   +5.5     +5.5
   ========= ====== ====== ======== ======== ======== ========

OpenSTA's ``check_setup`` is shown after the timing and not counted as a
read warning. On the top it lists ``rst_n`` and ``mgmt_rst_n`` as inputs
without an input delay, and the reset synchronizers' first stages (and
``partition_rst_n`` in shift mode) as unconstrained endpoints. The reset
pins are bounded by ``set_max_delay`` alone, which OpenSTA times (+0.71
ns from ``rst_n`` at SS), as the constraints intend.

The GDS of every level has one top cell named as the LEF macro, with the
LEF's outline as its box (45.792 x 171.72 um, 93.312 x 171.72 um and
344 x 344 um). Every standard cell and both partitions have layout in
it. The four SRAM masters are empty cells in every GDS, because the kit
has no layout for its SRAM models, and chip integration must merge the
memories' own layouts.

6 Misses
========

``make handoff`` ends with a failure on two misses, both at the notch's
inner edge.

The 40 pins of the frame output port (``m_axis_*``) are centred on the
line x = 206.4 um, so half of each pin reaches into the notch, by 0.042
um on M4 and 0.035 um on M6. The wires that the router drew to them
reach 0.012 um (M4) and 0.016 um (M6) into it. The LEF keeps the pins as the layout
has them, so its check fails::

   notch: 40 of 497 shapes inside (206.4 189.2 344 344)
   MISS m_axis_tdata[0] on M4 (206.358 192.192 206.442 192.216) is inside the notch
   MISS m_axis_tdata[1] on M6 (206.365 191.872 206.435 191.904) is inside the notch

The GDS check finds the same pins and wires, and the notch's placement
blockage, which the GDS step writes as a box on layer 31/0::

   MISS 1 shapes on 31/0 inside the notch, within (206.4,189.2;344,344)
   MISS 20 shapes on 40/0 inside the notch, within (206.4,192.192;206.412,212.28)
   MISS 20 shapes on 60/0 inside the notch, within (206.4,191.872;206.416,212.576)

The pins are placed by ``place_edge`` in the top's pin stage with a line
inside the die, where ``place_pin`` centres a pin on its location. The
fix is to place each notch-edge pin half its length west of the line, so
that it ends on the notch's edge, and to build the top again. Cutting
the pins in the LEF alone would leave the LEF at odds with the layout.
The blockage box comes from the placement blockages that the GDS step
writes (``produce-placement-blockages`` in the KLayout technology), which
can be turned off there. Neither fix was made in this run. Both are now in
the flow (``edge_pins.tcl`` moves each inner-edge pin back by the part of it
that lies beyond the line, and the GDS step writes no placement blockage).
On R40's floorplan the top's pin stage then ends the 40 frame output pins
at x = 206.4 um (206.442 um before); the next build of the top will show
whether the wires stay out of the notch too.

7 Damaged Views
===============

The read-back was run on three damaged views, in a scratch copy of
``build/handoff`` in which every other file is a link to the real one:
the lane's LEF without the pin ``bc_in_valid``, the top's GDS without the
cell ``mse_frame``, and the lane's functional SDC at SS with
``lane_id*`` misspelled as ``lane_ud*``::

   HANDOFF_OUT=build/handoff_scratch/damaged make handoff-check

Each damage was found, and the target failed after 3 min 31 s::

   MISS Liberty pin bc_in_valid is not in the LEF
   MISS netlist pin bc_in_valid is not in the LEF
   FAIL mse_lane mse_lane_SS.lib: 2 misses

   Warning 366: mse_lane_func_SS.sdc line 59, port 'lane_ud*' not found.
   Warning 366: mse_lane_func_SS.sdc line 60, port 'lane_ud*' not found.
   FAIL timing_mse_lane_func_SS: 2 warnings or errors

   MISS BLOCK master fakeram_256x64 is not in the GDS
   MISS BLOCK master fakeregfile_64x64 is not in the GDS
   MISS BLOCK master mse_frame is not in the GDS
   FAIL build/handoff_scratch/damaged/mse_tx/mse_tx.gds: 9 misses

The GDS without ``mse_frame`` also had 71 top cells, since the frame
partition's own cells lost their parent. The damaged LEF failed with
the Liberty of every corner, the undamaged SDC files read without a
warning, and the notch misses of section 6 stood as before.

8 Files
=======

The manifest (``build/handoff/manifest.tsv``) lists each file with its
level, view, corner, mode, size, SHA-256, source and commit. Its sizes
are given below in bytes.

.. table:: Hand-off files

   ======================================= =================================
   File                                    Bytes
   ======================================= =================================
   mse_lane/mse_lane.gds                   56,482,934
   mse_lane/mse_lane.lef                   411,661
   mse_lane/mse_lane.v                     7,221,964
   mse_lane/mse_lane_{SS,FF,TT}.lib        2,146,564, 2,139,201, 2,143,949
   mse_lane/mse_lane_{SS,FF,TT}.spef       66,383,156 each
   mse_lane/mse_lane_func_{SS,FF}.sdc      3,482 each
   mse_lane/mse_lane_shift_{SS,FF}.sdc     2,938 each
   mse_frame/mse_frame.gds                 88,530,886
   mse_frame/mse_frame.lef                 604,073
   mse_frame/mse_frame.v                   8,609,637
   mse_frame/mse_frame_{SS,FF,TT}.lib      3,256,938, 3,246,382, 3,249,850
   mse_frame/mse_frame_{SS,FF,TT}.spef     111,532,418 each
   mse_frame/mse_frame_func_{SS,FF}.sdc    6,615, 6,627
   mse_frame/mse_frame_shift_{SS,FF}.sdc   4,046, 4,058
   mse_tx/mse_tx.gds                       178,050,066
   mse_tx/mse_tx.lef                       44,974
   mse_tx/mse_tx.v                         1,742,792
   mse_tx/mse_tx_{SS,FF,TT}.lib            167,837, 167,298, 167,632
   mse_tx/mse_tx_{SS,FF,TT}.spef           25,060,339 each
   mse_tx/mse_tx_func_{SS,FF}.sdc          7,545, 7,555
   mse_tx/mse_tx_shift_{SS,FF}.sdc         5,925, 5,935
   ======================================= =================================

9 Not Checked
=============

- No block was placed in the notch, and no abutment DRC was run against
  the pins at its edge.
- The timing models were not timed against the netlists in a chip
  context. The partitions' models come from the flow's ``final.spef``,
  which was not compared with sign-off's extraction.
- No SDC is written at TT, because sign-off times SS and FF only. The
  top's TT model reads a TT constraint set kept in the work folder.
- The hand-off SDC was read by OpenROAD and OpenSTA only.
