===================================
MSE-TX Floorplan and Clocking Notes
===================================

1 Floorplan
===========

The top level ``mse_tx`` is an L-shaped block inside a square of side
S = 344 um. The northeast notch, 0.4 S wide (137.6 um) and 0.45 S tall
(154.8 um), belongs to the port's MAC and PCS. It is kept free of cells by a
placement blockage and free of wires by routing obstructions on every metal
layer, and no row reaches into it. The die is the full square, so the
notch's edges are inner edges of the block.

The five partitions stand in one row along the south leg, above a 6 um strip
that carries the clock, reset and scan wires. From west to east the row holds
``u_lane0``, ``u_lane1``, ``u_frame``, ``u_lane2`` and ``u_lane3``, with
channels of about 8 um. Lanes 0 and 1 are placed MY and lanes 2 and 3 R0, so
the near side of every lane faces the frame partition. The frame partition
ends just west of the notch's inner edge, and its northeast corner lies just
below the frame output pins. The four top SRAMs stand in a row along the
north edge of the west leg, in R0 with 10 um channels on their west sides,
where their pins are. The top's own logic is placed in the band between the
SRAM row and the partition row.

The figures below are derived from the synthesis of each level and fixed in
the flow's shared outline settings. When a later synthesis changes a
partition's area, its width follows at the same utilization, and the top's
floorplan stage stops if the row no longer fits the outline.

2 Synthesis Figures
===================

Each level is synthesized at the slow corner (SS, 0.63 V, 100 C) with LVT
and RVT cells, an empty adder map and no ABC pass inside Yosys's generic
script. LVT is named first, so flops take LVT. The synthesis behind the
outline gave the cells below, before scan insertion. The top's macros are its
four SRAMs, and its partitions are counted at their own levels.

.. table:: Cells and area by class at synthesis

   ============ ======== ============ ======== ============ ======== ============
   Class        Lane     Lane um2     Frame    Frame um2    Top      Top um2
   ============ ======== ============ ======== ============ ======== ============
   Flops        4,509    1,314.8      7,007    2,043.2      1,788    521.4
   Clock gates  9        2.4          1        0.3          17       4.5
   Buffers      5,796    399.2        12,139   688.4        1,786    87.0
   Logic        20,627   2,314.6      29,706   2,969.2      1,734    177.7
   Macros       0        0            3        1,638.6      4        9,783.5
   Total cells  30,941   4,031.0      48,853   7,339.7      5,325    790.6
   ============ ======== ============ ======== ============ ======== ============

The partitions are well above their planned sizes. A lane has 30,941 cells
against 22,000 planned, and the frame partition 48,853 against 19,000, of
which a quarter are buffers that ABC inserts for fanout. Synthesis maps to
LVT and RVT alone, because a first lane synthesis that allowed SLVT gave 40%
SLVT cells, over the 28% cap. Without SLVT the lane's worst register path
lost 73 ps at synthesis and still closed after placement. The frame
partition's placement stages also load SLVT, so that repair can swap the
cells of its last paths, which takes its SLVT share to about 1% (run R08).

3 Partition Outlines
====================

3.1 Sizing rule
---------------

A partition is a rectangle whose height is the row height and whose width
follows from the area of its scan netlist, macros included, at the starting
utilization. Scan insertion replaces each DFFHQNx1 (0.2916 um2) by an SDFHx1
(0.3645 um2), which adds 0.0729 um2 a flop. The core is inset by 1.08 um from
the die on every side, and the die width is rounded up to 0.432 um, the
common multiple of the site width and the M3 and M5 track pitches.

.. table:: Partition outlines

   ===================== ============= ============= ===========
   Quantity              Lane          Frame         Unit
   ===================== ============= ============= ===========
   Scan netlist area     4,359.7       6,211.9       um2
   Macro area            0             1,638.6       um2
   Starting utilization  58            52            %
   Core area needed      7,516.7       15,097.1      um2
   Core height           169.56        169.56        um
   Core width            44.442        89.424        um
   Die                   46.656 x      91.584 x      um
                         171.72        171.72
   Utilization at start  57.9          51.8          %
   ===================== ============= ============= ===========

The utilization at the start lies up to 0.3 points below the target because
the width is rounded up. Taps add about 0.6 points.

3.2 Row height and S
--------------------

The row height H and the side S are chosen together. With W_L and W_F the
die widths of a lane and of the frame partition, c = 8 um the channel, and
1.08 um margins, three conditions hold:

- The frame partition ends west of the notch:
  1.08 + 2 W_L + W_F + 2 c <= 0.6 S.
- Lanes 2 and 3 fit under the notch: 2 W_L + 2 c + 1.08 <= 0.4 S.
- The row fits the south leg: 8.64 + H <= 0.55 S, where the row starts at
  y = 8.64 um, above the 6 um strip and on the 8.64 um common multiple of the
  row height and the M4 and M6 track pitches.

The widths fall as H grows, so the first condition and the third meet at the
smallest S. With the areas of section 3.1 they meet near H = 171.72 um (628
rows of 0.27 um in the core). The die widths rounded to the grid then put the
frame partition's east edge at 202.608 um, which needed S >= 337.7 um, while
the row's top at 180.36 um needs S >= 328 um, and S was first set to 340 um.
The frame partition's timing fixes (a second broadcast station and pipeline
registers) then widened it to 93.744 um and its east edge to 204.768 um,
0.768 um inside the notch at S = 340 um. S is therefore 344 um, which leaves
1.6 um between the frame partition and the notch and 8.8 um between the row
and the notch's foot. Lanes 2 and 3 need only 0.30 S under the
notch. If a later synthesis pushes the frame partition into the notch, S
grows by the overrun divided by 0.6.

4 Top Outline
=============

The positions below follow from section 3. Each x is rounded up to 0.432 um.

.. table:: Partition and SRAM positions at S = 344 um

   ================== =========== =========== =============== ===========
   Object             x (um)      y (um)      Size (um)       Orientation
   ================== =========== =========== =============== ===========
   ``u_lane0``        1.080       8.64        46.656 x 171.72 MY
   ``u_lane1``        56.160      8.64        46.656 x 171.72 MY
   ``u_frame``        111.024     8.64        93.744 x 171.72 R0
   ``u_lane2``        212.976     8.64        46.656 x 171.72 R0
   ``u_lane3``        267.840     8.64        46.656 x 171.72 R0
   Salt and SSCI      11.080      258.672     16.72 x 84.0    R0
   H^3, H^4 table     37.800      258.672     33.25 x 84.0    R0
   H^1, H^2 table     81.050      258.672     33.25 x 84.0    R0
   Key table          124.300     258.672     33.25 x 84.0    R0
   ================== =========== =========== =============== ===========

The channels between partitions are 8.2 to 8.4 um wide and the SRAM
channels 10 um. Both, and the strip below the row, carry only wires and
repeaters. Their placement blockages keep logic out of global placement and
a first legalization, and are then made soft, so that port and repair
buffers may stand there. The band between the row (top at y = 180.36 um) and
the SRAM row (bottom at y = 258.672 um) is 78.3 um tall and holds the top's
logic, together with the area east of the key table. The core ends with the
partition row, 29.5 um short of the die's east edge, and its rows end at the
notch's inner edge.

5 Pin Plan
==========

5.1 Lane
--------

The lane has the same pins on all four copies. In R0 its near side is the
west edge and its far side the east edge. Chain pins are on M4 and M6, and
every other pin is on M5 on the south edge, as listed below.

.. table:: Lane pins by edge

   ====== ===================================================== ===========
   Edge   Ports                                                 Layers
   ====== ===================================================== ===========
   West   ``bc_in_*``, ``blk_in_*``, ``ct_out_*``, ``ph_out_*`` M4, M6
   East   ``bc_out_*``, ``blk_out_*``, ``ct_in_*``, ``ph_in_*`` M4, M6
   South  ``clk``, ``rst_n``, ``scan_en``, ``scan_in``,         M5
          ``scan_out``, ``lane_id``
   ====== ===================================================== ===========

Every chain pin has a slot given by its bus, field and bit, with the
direction and side dropped from its name, so ``bc_in_key[5]``,
``bc_out_key[5]`` and the frame partition's ``bc_west_key[5]`` share one
slot. Slots are sorted by bus (``bc``, ``blk``, ``ct``, ``ph``), field and
bit, and alternate between M4 and M6. The 643 pins of each layer are spread
evenly over the edge on their own track grid, 4 M4 tracks or 3 M6 tracks
apart. Because every partition has the same height and row position, each
pin of a chain hop faces its partner across the channel at the same y, and
the top joins them with straight wires. Mirroring keeps y, so the MY lanes
need no other pin order.

5.2 Frame partition
-------------------

The frame partition's west and east edges carry the two chains in the lane's
slot order. The north edge carries, from west to east, the frame input, the
context request, the register bus, the broadcast input and the frame output,
so the frame output ends at the partition's northeast corner. North pins
alternate between M5 and M3. The south edge carries the clock, reset and
scan pins within 16 um of the west corner, clear of the SRAMs, so that their
port buffers find rows.

.. table:: Frame partition pins by edge

   ====== ============================================================== ===========
   Edge   Ports                                                          Layers
   ====== ============================================================== ===========
   West   ``bc_west_*``, ``blk_west_*``, ``ct_west_*``, ``ph_west_*``    M4, M6
   East   ``bc_east_*``, ``blk_east_*``, ``ct_east_*``, ``ph_east_*``    M4, M6
   North  ``s_axis_*``, ``ctx_*``, ``cfg_*``, ``bc_in_*``, ``m_axis_*``  M5, M3
   South  ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``     M5
   ====== ============================================================== ===========

The three SRAMs stand in a row centred on the south edge of the core, in R0.
Each has a 4 um channel on its west side for its pins and a 2 um halo
elsewhere. Rows stop 4 um short of each SRAM on both sides.

5.3 Top
-------

The top's pins follow the specification's edges, as listed below. The scan
pins of chains 0 to 11 stand right below the partition pins that they feed,
so that their wires cross only the strip.

.. table:: Top pins by edge

   ============== ============================================ ===========
   Edge           Ports                                        Layers
   ============== ============================================ ===========
   West           ``s_axis_*``, in the band above the row      M4, M6
   Notch (x=0.6S) ``m_axis_*``, from the notch's foot up       M4, M6
   South          ``scan_in`` and ``scan_out`` 0 to 11, below  M5
                  their partition pins
   South          ``reg_*``, under the frame partition         M5, M7
   South          clocks, resets, ``scan_en``, ``scan_mode``,  M5, M7
                  chains 12 to 15, under the east lanes
   ============== ============================================ ===========

6 Power Grid
============

Each partition has M1 and M2 rails on every row, M5 straps (0.12 um) and M6
straps (0.288 um), both at a 5.4 um pitch, and its supply pins are its M6
straps. SRAM rails on M4 are joined by the M5 straps above them. Partitions
route signals on M2 to M6.

The top has rails on its own rows, thin M5 straps (0.12 um) at a 10.8 um
pitch, and a mesh of 1.6 um straps on M8 and M9 at a 10.8 um pitch, whose
straps are its supply pins. M8 and M9 are joined by via arrays with a cut
pitch of 0.114 um. The M5 straps let pdngen reach the short row segments
beside the SRAMs and the notch. The partitions' M6 pins reach the M9 straps
by via stacks with a cut pitch of 0.34 by 0.08 um, and the top's SRAMs get
M5 straps over their M4 rails, which the M9 straps join. M6 and M7 carry
only via stacks, so they stay free for the top's signals.

7 Clocks, Modes and Exceptions
==============================

7.1 Clocks
----------

Every level has ``clk``, and the top also ``mgmt_clk``. The values below
hold at every level. Figures that rest on the SRAMs' typical-only Liberty
carry twice the derate and are estimates.

.. table:: Clock constraints

   ========================== ============= ============= ============
   Item                       func          shift         Unit
   ========================== ============= ============= ============
   ``clk`` period             853.333       5000          ps
   ``mgmt_clk`` period        10000         5000          ps
   Setup uncertainty          25            25            ps
   Hold uncertainty           10            10            ps
   Cell and net derate        0.95 / 1.05   0.95 / 1.05   early / late
   SRAM cell derate           0.90 / 1.10   0.90 / 1.10   early / late
   ``scan_en``, ``scan_mode`` 0 (case)      1 (case)
   ========================== ============= ============= ============

7.2 Crossings and reset pins
----------------------------

The register port crossing between ``mgmt_clk`` and ``clk`` is bounded in
both directions to one core period (853.333 ps) with clock latency ignored,
and has no hold check. The request and acknowledge levels pass two-flop
synchronizers, and the held address, data and read data are stable for at
least two receiving cycles before they are sampled, so one core period keeps
the held data ahead of its synchronized request. The two reset pins are
asynchronous and take the same bound to their synchronizers, or, while
``scan_mode`` bypasses the synchronizers, to the registers that they reach.

In ``shift``, every clock gate has its test enable high, and OpenSTA then
passes no rising edge through it. The flow's own shift-mode figures therefore
leave the gated registers untimed. Sign-off times them.

8 Port Budgets
==============

8.1 Rule
--------

Every partition port is meant to be registered at the partition's edge. A
register to register hop between two partitions is split into the source
partition's share, from its clock to its output pin, the top's wire, and the
destination partition's share, from its input pin to its register's setup.
The SDC writes the part outside each partition as a port delay against the
mean clock arrival at the partition's registers, so a delay d leaves
853.333 - 25 - d ps inside. For one hop the delays satisfy
d(out) + d(in) >= 828.333 + W, where W is the top's wire.

8.2 Budgets
-----------

The budgets below give 300 ps inside each partition for a chain hop, whose
wire crosses one 8 um channel, and 200 ps inside for buses that run through
the top's band, whose wire is up to about 180 um long. The frame input and
output budgets add the specification's figure outside the top. The frame
input's wire from the top's west edge took 77 ps in the placed top (run
R08), so it is given 100 ps and the frame partition keeps 268 ps for the
ready decision, which the beat's keep and last bits enter. The band buses
were first split 428 ps for the top and 200 ps inside the frame partition.
Routed, the frame partition's station registers were clocked up to 50 ps
ahead of the mean arrival and its broadcast inputs missed by 63 ps (run
R11), so the band buses now keep 268 ps inside as well.

.. table:: Partition port budgets in func

   ============================== ===== ========== ========= ========= =============
   Ports                          Dir   Inside     Top wire  Delay     Outside top
   ============================== ===== ========== ========= ========= =============
   Lane chain (``bc_``, ``blk_``, both  300 ps     228 ps    528.333   n/a
   ``ct_``, ``ph_``)
   Lane ``rst_n``, ``scan_in``    in    300 ps     228 ps    528.333   n/a
   Lane ``scan_out``              out   300 ps     228 ps    528.333   n/a
   Lane ``lane_id``               in    818 ps     tied      10        n/a
   Frame chains (west, east)      both  300 ps     228 ps    528.333   n/a
   Frame ``bc_in_``, ``cfg_``,    both  268 ps     360 ps    560       n/a
   ``ctx_``
   Frame ``s_axis_`` data         in    268 ps     100 ps    560       460 ps
   Frame ``s_axis_tready``        out   268 ps     100 ps    560       460 ps
   Frame ``m_axis_`` data         out   300 ps     228 ps    528.333   300 ps
   Frame ``m_axis_tready``        in    300 ps     228 ps    528.333   300 ps
   Frame ``rst_n``, scan          both  300 ps     228 ps    528.333   n/a
   ============================== ===== ========== ========= ========= =============

In ``shift``, every partition port has 2500 ps outside, half the period,
and ``lane_id`` keeps 10 ps. The top's ports follow the specification in
``func`` (``s_axis_`` 460 ps, ``m_axis_`` 300 ps, ``reg_`` 4 ns on
``mgmt_clk``, all minimum delays 0). Its core-clock scan pins have 400 ps,
which leaves 128 ps of strip wire before a partition's 300 ps, and chain 15
has 4 ns on ``mgmt_clk``. In ``shift`` every top port has 2000 ps.

Every input of every level is driven by a BUFx4_ASAP7_75t_R and every output
drives 4 fF. The partitions' views for the top are written without the
driving cell, which the timing model would otherwise count into every arc,
and one corner (slow, typical, fast) is written per session.

9 Scan Plan
===========

After synthesis every flop except a synchronizer first stage (an instance
name with a ``meta`` element) is rebuilt as the scan flop of the same edge,
drive and Vt (DFFHQN to SDFH, DFFLQN to SDFL), with SE on ``scan_en``. After
global placement the chains are stitched by location through the
``scan_in`` and ``scan_out`` ports that the RTL declares. The flops of one
clock are cut into as many vertical slices as the clock has chains. Each
slice is walked north in 5 um bands along its west half and back south along
its east half, so every chain starts and ends near the south edge, where the
scan ports are. SDFH has only QN, so each link inverts the shifted bit.

.. table:: Scan chains

   ========= ======= ============= ==================================
   Level     Chains  Ports         Clock
   ========= ======= ============= ==================================
   Lane      2       0, 1          ``clk``
   Frame     4       0 to 3        ``clk``
   Top       4       12 to 15      12 to 14 ``clk``, 15 ``mgmt_clk``
   ========= ======= ============= ==================================

At the top, chains 0 to 7 run through the lanes and 8 to 11 through the
frame partition, on ports that the RTL connects. No chain mixes clocks.
The top keeps four synchronizer first stages off its chains.

10 Placement Results
====================

The figures below are taken after global placement, scan stitching, port
buffering, electrical and setup repair and detailed placement, at the slow
corner with placement parasitics, ideal clocks and the derates and
uncertainty of section 7. Paths through SRAMs rest on typical-only views.
The runs table in ``runs/`` holds every run, and the last placement of each
level is listed below.

.. table:: Last placement of each level at SS

   ========= ============= ============= ====================================
   Level     WNS (ps)      TNS (ps)      Run
   ========= ============= ============= ====================================
   Lane      -1.6          -5.0          R09, after the clock gate fixes
   Frame     -3.8          -19.4         R11, second frame run
   Top       -5.6          -5.6          R08, on the placed partitions' views
   ========= ============= ============= ====================================

The frame partition's placement was first missed by 343 ps (run R02). The
RTL fixes of runs R06 to R08 (pipelining, a registered reset station and
the return path's lookahead) and the budget and station changes of run R10
brought it to within 4 ps.

11 Clock Trees and Routing
==========================

11.1 Clock trees
----------------

Each level's tree is built from the clock port with BUFx12 LVT buffers, the
flops' own threshold flavour, and routed on M4 to M6. The tree builder
chooses its own sink clusters. Fixed clusters of 20 sinks within 40 um left
180 ps between the lane's gated and free branches in run R09, against 42 ps
with the builder's clusters. While the tree is built, clock wires are
estimated with M5's resistance, a third of the platform's default for clock
wires.

Every clock gate drives a subtree of its own, so its clock pin is reached
one gate and one subtree (about 150 ps at SS) before its registers. Every
gate's enable therefore comes from registers through a few cells, as section
2 of the specification describes. The SRAM clock pins are taken off the tree while
it is built, because the builder would put them on one macro tree with the
clock gates, and are then joined to the nearest ungated leaf net.

At the top, each partition's clock pin is a sink whose insertion delay is
the ``max_clock_tree_path`` of its view, written from the routed partition.
The top's tree therefore reaches a partition's pin earlier than its own
registers by that delay, which puts the partition's registers level with
the top's.

11.2 Repair and routing
-----------------------

After the tree, the SDC is read again so that the port budgets count from
the propagated mean clock arrival. Setup and hold are repaired at the slow
and fast corners together. Setup is repaired to 20 ps of slack, since global
route parasitics took 25 to 50 ps more from the partitions than placement
parasitics, and hold to 4 ps. The flow frees ``scan_en`` in its own
sessions, so that the scan links get hold repair and the shift enable is
buffered. Sign-off holds it by case analysis in each mode.

Global routing leaves 35% of M2 and 25% of every other layer unused, and is
followed by electrical, setup and hold repair on its parasitics with
incremental routing. Detailed routing runs up to 64 iterations. Fill cells
close the rows, and one set of extraction rules, which the kit gives for
every corner, writes the SPEF. The GDS is streamed from the DEF by KLayout
with the cell layouts of the kit. The kit has no layout for its SRAMs, whose
cells stay empty in every GDS, and the top's GDS merges the partitions'.

Each partition's views are written from its routed database and SPEF, the
LEF and the slow Liberty in one session, the fast and typical Liberty in a
session each.
