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
utilization. The buffers that ABC inserts for fanout are removed first,
because they are placed without wire lengths, and placement repair buffers
the placed wires again. Scan insertion replaces each DFFHQNx1 (0.2916 um2) by an SDFHx1
(0.3645 um2), which adds 0.0729 um2 a flop. The core is inset by 1.08 um from
the die on every side, and the die width is rounded up to 0.432 um, the
common multiple of the site width and the M3 and M5 track pitches.

The outlines of the present RTL (run R50) follow from the figures below.

.. table:: Partition outlines

   ===================== ============= ============= ===========
   Quantity              Lane          Frame         Unit
   ===================== ============= ============= ===========
   Scan netlist area     4,058.9       6,093.6       um2
   Macro area            0             1,638.6       um2
   Starting utilization  58            52            %
   Core area needed      6,998.1       14,869.6      um2
   Core height           169.56        169.56        um
   Core width            41.418        87.696        um
   Die                   43.632 x      89.856 x      um
                         171.72        171.72
   Utilization at start  57.8          52.0          %
   ===================== ============= ============= ===========

The utilization at the start lies up to 0.3 points below the target because
the width is rounded up. Taps add about 0.6 points. Removing the synthesis
buffers takes 248 um2 from the lane's scan netlist and 420 um2 from the
frame partition's (run R46).

3.2 Row height and S
--------------------

The row height H and the side S are chosen together. With W_L and W_F the
die widths of a lane and of the frame partition, c = 7.9 um the channel, and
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
grows by the overrun divided by 0.6, or the channels give up what the
rounding of each x to 0.432 um leaves over 8 um.

In run R22 the frame partition came out 97.2 um wide (7,736 um2 of cells
at 52%) and the lane 45.792 um, and with c = 8 um the frame partition's
east edge stood at 206.496 um, 0.096 um inside the notch. The channel was
set to 7.9 um instead of growing S: after rounding, the channels are 7.99
to 8.21 um wide, they carry only wires, chain hops and supply connections,
and the outline stays at 344 um.
In run R24 the frame partition's one-hot selects and packed register
arrays gave 7,566.9 um2 of cells, and its die came out 95.04 um wide. In
run R26 its head register and ready decision gave 7,452.7 um2, and its die
came out 94.176 um wide. In run R29 its two head registers gave
7,404.7 um2, and its die came out 93.312 um wide; the outline stays at
344 um. From run R47 on, the outlines are sized without the synthesis
buffers (section 3.1), the lane is 43.632 um wide and the frame partition
89.856 um, and the frame partition's east edge stands at 194.4 um, 12.0 um
west of the notch.

4 Top Outline
=============

The positions below follow from section 3. Each x is rounded up to 0.432 um.

.. table:: Partition and SRAM positions at S = 344 um (runs R47 to R49)

   ================== =========== =========== =============== ===========
   Object             x (um)      y (um)      Size (um)       Orientation
   ================== =========== =========== =============== ===========
   ``u_lane0``        1.080       8.64        43.632 x 171.72 MY
   ``u_lane1``        52.704      8.64        43.632 x 171.72 MY
   ``u_frame``        104.544     8.64        89.856 x 171.72 R0
   ``u_lane2``        202.608     8.64        43.632 x 171.72 R0
   ``u_lane3``        254.448     8.64        43.632 x 171.72 R0
   Salt and SSCI      11.080      258.672     16.72 x 84.0    R0
   H^3, H^4 table     37.800      258.672     33.25 x 84.0    R0
   H^1, H^2 table     81.050      258.672     33.25 x 84.0    R0
   Key table          124.300     258.672     33.25 x 84.0    R0
   ================== =========== =========== =============== ===========

The channels between partitions are 7.992 to 8.208 um wide and the SRAM
channels 10 um. Both, and the strip below the row, carry only wires and
repeaters. Their placement blockages keep logic out of global placement and
a first legalization, and are then made soft, so that port and repair
buffers may stand there. The band between the row (top at y = 180.36 um) and
the SRAM row (bottom at y = 258.672 um) is 78.3 um tall and holds the top's
logic, together with the area east of the key table. The core ends about
9 um east of lane 3 (x = 319.194 um in runs R31 and R32), 24.8 um short of the
die's east edge, and its rows end at the notch's inner edge.

The top ties the unused chain inputs on the far sides of lanes 0 and 3
(276 pins each, on M4 and M6 between y = 140 and 176 um). Each group of at
most 32 such pins along one edge has a tie cell of its own, because one
tie cell for all 552 pins stalled the detailed router at 6 shorts against
lane 3's east edge (run R22). The strip east of lane 3 is kept free in
global placement, and the placement stage then puts lane 3's nine tie
cells in it, beside their pins. Lane 0's far side faces the west edge of
the core, so its tie cells stand in the band above it. After placement the
strip holds ordinary cells and is not a channel.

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
so that their wires cross only the strip. The pins of the top's own chains
(12 to 15) are first placed under the east lanes, and after stitching
(section 9) each moves along the south edge to the M5 track nearest under
its chain's first or last flop, 2 um clear of every other pin, so that its
wire runs straight down over the partition row on M7.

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
                  under the east lanes
   South          ``scan_in`` and ``scan_out`` 12 to 15, under M5
                  their chains' first and last flops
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
R11), so the band buses then kept 268 ps inside as well. Flat timing of
the routed levels (runs R12 and R18) then gave the broadcast and register
inputs 209.3 ps and 303.9 ps of setup slack across the hierarchy while the
frame partition missed them by 71.7 ps and 22.6 ps inside, so the top's side
took under 280 ps of its 560 ps. These inputs, which reach both station
banks at the partition's south corners, now keep 388 ps inside and give the
top 440 ps. The frame
partition's ``ctx_valid`` enables the top's context registers in the band
(the held PN and tag and the three tables' addresses); that enable tree took
497 ps at SS in the routed top and missed by 10.1 ps (run R18), so the top
keeps 680 ps of it and the partition 173 ps, which a register beside the
pin with one buffer meets.

Every minimum delay is 0 except on the frame partition's broadcast inputs
``bc_in_``, which come straight from the top's broadcast registers and
keep 20 ps, the least clock-to-output of those registers at FF. With 0 ps,
hold repair put a buffer on each of the 865 inputs in front of both
station banks (run R15). The frame inputs ``s_axis_*`` keep 20 ps too:
the top's port buffer and band wire take at least 31.4 ps at FF (run
R24). The frame output's ready input ``m_axis_tready`` keeps 15 ps: the
top's port buffer and its wire to the corner pin take at least 16.2 ps at
FF (run R26), and at 0 ps hold repair put a 63 ps buffer (SS) on its path
into the output registers (run R27). Flat timing checks the joint hold of
these paths.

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
   Frame ``bc_in_``, ``cfg_``     in    388 ps     240 ps    440       n/a
   Frame ``cfg_``, ``ctx_`` but   out   268 ps     360 ps    560       n/a
   ``ctx_valid``
   Frame ``ctx_valid``            out   173 ps     480 ps    680       n/a
   Frame ``s_axis_`` data         in    268 ps     100 ps    560       460 ps
   Frame ``s_axis_tready``        out   268 ps     100 ps    560       460 ps
   Frame ``m_axis_`` data         out   300 ps     228 ps    528.333   300 ps
   Frame ``m_axis_tready``        in    300 ps     228 ps    528.333   300 ps
   Frame ``rst_n``, scan          both  300 ps     228 ps    528.333   n/a
   ============================== ===== ========== ========= ========= =============

In ``shift``, every partition port has 2500 ps outside, half the period,
and ``lane_id`` keeps 10 ps. The minimum delays of ``func`` hold in
``shift`` too on the frame partition's ``bc_in_``, ``s_axis_*`` and
``m_axis_tready``, since the same top wires drive them. With 0 ps on
``m_axis_tready`` in ``shift``, its path into the output registers missed
hold by 9.7 ps at FF (run R33). The top's ports follow the specification in
``func`` (``s_axis_`` 460 ps, ``m_axis_`` 300 ps, ``reg_`` 4 ns on
``mgmt_clk``, all minimum delays 0). The core-clock scan pins of the
partitions' chains have 400 ps, which leaves 128 ps of strip wire before a
partition's 300 ps. The top's own chains 12 to 14 start and end among the
top's registers in the band, 180 um above their south-edge pins, where the
wire took about 370 ps (run R14), so their pins have 300 ps. In ``func``
``scan_en`` is 0 and deselects every scan input, so these budgets only keep
a check on each port. Chain 15 has 4 ns on ``mgmt_clk``. In ``shift`` every
top port has 2000 ps.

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

At the top, each chain of the band then ends just north of the partition
row, and its ports move under its end flops (``SCAN_PORTS_FOLLOW``). In run
R33 they stood east of the frame partition, 200 um from chain 12's last
flop, whose wire to ``scan_out[12]`` went around the frame partition: 340.7
ps of slew at SS against 320 ps at the repeater east of it, and 1.4 ps
short of the port's output budget in ``func``. In a trial on run R33's
placement the ports moved to x = 42.4 to 204.6 um, each under its flop.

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
   Lane      -4.0          -5.6          R23
   Frame     +20.2         0             R26, head register and ready decision
   Top       +18.3         0             R26, on the routed partitions' views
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
clock gates. In the partitions each SRAM clock pin then gets a BUFx12 of
its own beside it, fed from the net that feeds the nearest leaf buffer, as
at the top (below). In run R24 the pins had joined the nearest leaf net
that drives flops, and the leaf that took the frame partition's beat delay
SRAM, 20 um from its 13 flops, gave four of them 72.1 ps of clock slew at
TT against 60 ps. With the buffers, the frame partition's SRAM clock pins
came 0 to 10 ps after the mean of its registers on placement parasitics
(run R26), and its clock slew check passes.

At the top, the partitions' clock pins leave the tree too. In run R13 the
builder took them as macro sinks with the insertion delay of their views
and balanced them against the top's registers with delay chains, which
spread the top's registers from 357 to 874 ps and left 5,649 hold buffers
and hold misses of 128 ps. The top's tree is now built for its own
registers and clock gates alone, and after it (``block_clocks.tcl``):

* each SRAM gets a BUFx12 beside its clock pin, fed from the net that feeds
  the nearest leaf buffer, so that it stands as one more leaf; while it is
  more than 20 ps later than the mean of the top's registers, its buffer
  moves one level up the tree;
* each partition pin gets a BUFx12 beside it, fed from one BUFx12 at the
  clock port. A partition's registers are clocked at its pin's arrival plus
  the mean of the minimum and maximum clock tree paths of its slow view.
  Where that is more than 10 ps earlier than the mean of the top's
  registers, a BUFx4 is added in front of its pin; where the latest is more
  than 20 ps later, a BUFx4 is added in front of the top's tree.

In run R14 the top's 1,716 registers on ``clk`` came at 497 to 572 ps (mean
529.5 ps), the partitions' registers at 523.5 to 543.0 ps, and hold repair
after the tree needed 978 buffers.

Before those buffers are placed, every flop more than 50 um from its leaf
buffer moves to a BUFx12 of its own, fed from the same leaf net and placed
at the centre of the flops that it takes. The far flops of one leaf are
first grouped so that each group lies within 25 um of its first flop. In
run R31 one buffer served five far flops of the management clock spread
over 110 um, and two of them had 72.1 and 63.0 ps of clock slew at TT
against 60 ps. In run R32 the 33 far flops went to 11 buffers instead of
8.

The balance reads placement parasitics, on which the top's own tree comes
out slower against the partitions' pins than once routed: in run R26 the
tree step put every partition within 8 ps of the top's mean, and at SS
after routing the lanes' registers stood 24 to 41 ps after it and the
frame partition's 9 ps. The top's first ECO round therefore weighs them
again on the routed parasitics (``block_rebalance.tcl``): a partition
whose registers (pin arrival plus the view's insertion) stand more than
15 ps after the top's mean loses the first buffer of its delay line,
provided it then stays within 10 ps before the mean; one buffer at most
leaves each line, and the round's hold repair follows. In run R28 lanes
0, 2 and 3 each lost one buffer (25.5 to 26.5 ps), and the mean of all
registers in flat timing moved from 465.6 to 451.6 ps, which is the
reference of the top's port budgets there.

The frame partition keeps its line. Its input registers capture the frame
inputs, whose budget in flat timing counts from the mean of all
registers, and a buffer taken out of its line moves those registers 26 ps
earlier but that mean only about 8 ps. In run R31 all five lines were
trimmed and flat timing missed setup there by 9.9 ps. On run R32's routed
database the frame line's trim took the frame inputs from +2.0 to
-21.0 ps in the flow's own timing, with the margin of section 11.2.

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

The ECO stage repairs the routed database on its extracted parasitics:
slew and capacitance with the stage's margins, then setup with 8 ps in
hand by sizes and threshold flavours alone, then hold; only new and
resized cells are legalized, and every net is routed again from the kept
guides. Each round therefore moves the routed slack of the long select
paths by 20 to 40 ps from its own estimate. The frame partition takes a
second round on the first one's database (``ECO2_LEVELS``), which first
moves the clocks of the registers on the paths that still miss
(``useful_skew.tcl``): a capture register clocked at or before the mean,
whose own paths have at least 23 ps to give and whose data input holds
with 13 ps, goes behind a BUFx4 of its own (about 18 ps at SS) shared with
the other chosen registers of its leaf net; a late launch register whose
data input and launched paths can spare the delay of its leaf buffer
moves to the net that feeds that buffer. No register moves more than
25 ps past or before the mean, inside sign-off's window for port
registers, and a round is kept only if the total negative slack falls. In
run R22 the second round put seven groups of the output stage's registers
behind delay buffers and advanced none.

At the top, each frame input's port buffer at the west edge drives about
150 um of band wire to the frame partition's pins. In run R26 the wire
reached them with 165 ps of slew at SS, so that the partition's first
buffer took 42 ps where the partition's own sign-off reads 25 ps, and
the views' setup arcs, which are scalar, do not see that. After the port
buffers are inserted, each such wire longer than 60 um gets a BUFx12f
halfway along it (``port_repeaters.tcl``), which takes over all of the
port buffer's loads; placement then legalizes it. In run R28 the slew at
the partition's pins fell to 15 ps. In run R35 the repair after the tree
or after global routing took the repeater of ``s_axis_tlast`` out again
(the placed netlist still has it), its port buffer drove the 147 um wire
alone, and flat timing missed setup by 3.2 ps on that input. A fourth
ECO round that put the repeater back on the routed database made flat
setup worse (-22.2 ps), since the faster wire broke hold and took a hold
buffer ahead of the port buffer. The top's setup repair after the tree
and on global route parasitics therefore keeps every buffer
(``REPAIR_KEEP_BUFFERS``). A trial of the tree stage on R35's placement
ran its setup repair so; no run has yet taken that setting to GDS.

On wires this long the layer sets the delay. In run R31 the global router
put the 157 um wire of ``s_axis_tvalid`` on M2 and M3, which have 46 and
36 ohm/um in the platform's figures against 12 to 20 ohm/um on M4 to M7.
The top's global routing therefore weighs the layers' resistance for the
nets of the worst 10% of slack (``-resistance_aware``). On run R31's tree
that took the global route slack from -74.5 to +10.6 ps, and in run R32
four of the six frame control inputs ran 58 to 118 um of their wires on
M6.

The top's repair sees the frame partition's inputs through its views,
which read them about 51 ps better than flat timing does: in run R31
``s_axis_tkeep[1]`` had +41.1 ps in the top's sign-off and -9.9 ps flat.
Part of that is the views' scalar setup arcs (below). The rest is the
reference of the port budgets, which at the top alone is the top register
nearest the mean of the top's registers and in flat timing the register
nearest the mean of all levels, 18.3 ps later in run R31 and derated late
like every launch clock. From the tree on, the top's stages therefore time
the frame partition's clock pin with 90 ps of setup uncertainty instead
of the SDC's 25 ps (``PIN_UNCERTAINTY``), which leaves about 14 ps for
flat timing. The flow's final report and sign-off read the SDC alone.

At the top, the ECO stage first gives a repeater to each wire that crosses
the partition row with its routed slew over the repair's margin
(``channel_repeaters.tcl``). Repair places no buffer over a partition, and
its estimate draws a wire from the band to the south edge straight across
the row on M7, but the router took such wires down the channel beside the
frame partition on M2 and M3, where 173 um of M3 gave 8.1 kOhm and 852.9 ps
of slew at an output buffer (run R23). Each such load gets a BUFx12f in
the nearest channel, halfway along the part of the wire that runs beside
the row, and the ECO's routing then takes each half separately.

The top takes a second ECO round as well, without useful skew, so that
slew is repaired on the routes of the first round's own buffers. In run
R31 a BUFx2 that the first round's slew repair put 147 um ahead of a
repeater east of the frame partition left that repeater 340.5 ps of slew
once routed, against the limit of 320 ps.

A third round at the top repairs hold in a session of the fast corner
alone, as sign-off times it, with 8 ps in hand (``ECO3_ENV``,
``STAGE_CORNERS``). With both corners in one session the SDC takes the
port budgets from the register nearest the mean at both corners, and at
FF that register stands a few ps from sign-off's: in run R32 the flow
read +15.2 ps of hold from ``s_axis_tkeep[1]`` into the frame partition
and sign-off -0.2 ps. The third round found 9 frame inputs under 8 ps
and put in 9 hold buffers, and sign-off then read +7.6 ps of hold.

The top's ECO stage then brings its port registers back into the window
that sign-off holds them to (5% of the period, 42.7 ps, around the mean
clock arrival of the top's registers; ``port_skew.tcl``). In run R23 two
of them came 43.9 ps after the mean. A port register on ``clk`` more than
30 ps from the mean moves to the leaf net within 30 um, behind the same
clock gate, that clocks it nearest the mean, if that brings it within
30 ps and its captured paths keep 5 ps of setup; an early one with no such
leaf would get a BUFx4 of its own. The stage's hold repair follows. On the
routed database of run R23, it moved ``u_context.lookup_pn[58]`` and
``[37]`` from 44.9 and 44.1 ps after the mean to 15.8 and 14.7 ps, which
left 17.9 ps of hold to repair.

Each partition's views are written from its routed database and SPEF, the
LEF and the slow Liberty in one session, the fast and typical Liberty in a
session each.

The views' input constraints are scalar and are not exact. On run R26's
frame partition at SS, the slow view gives ``s_axis_tvalid`` a setup of
-26.2 ps (falling) against the clock pin, where the partition's own timing
of the same database, parasitics and constraints without the input
driver gives -5.2 ps (194.8 ps of data path against the capture
register's early clock arrival of 223.8 ps and 23.8 ps of setup time):
the view counts the capture clock near its late arrival. A slow slew at
the pin is not seen either. The top's sign-off, which reads the views,
is therefore optimistic on partition inputs by about 20 ps and more where
the top's wire is slow; flat timing (section 13) reads the netlists and
SPEF of every level and covers them.

11.3 Repeatability
------------------

OpenROAD's results follow its heap layout, and that layout follows every
string that the process holds, the environment and the resolved paths of
the sourced scripts among them. In run R41 the detailed placer's mirroring
gave three placements of one lane under three environments, and three
trees of the frame partition in three runs of one stage. The flow
therefore runs each OpenROAD session with the makefiles' exports alone,
from ``/``, with the scripts and constraints copied under a link in
``/tmp`` whose path has one length for every checkout, and places without
mirroring (1.3% more wire at placement). Synthesis drops the source
attributes, which hold the checkout's path. Every partition stage through
global route, and the lane's detailed route, then wrote identical
databases twice in one folder and once from a second checkout. A trial
folder with a suffix has a longer path, so it gives results of its own.

11.4 Estimates and margins
--------------------------

The stages from the tree on estimate wires with ``layer_rc.tcl``. Its
capacitance on M2 to M6 (0.180, 0.176, 0.201, 0.199 and 0.190 fF/um) is a
least-squares fit to the extraction of 26,566 routed signal nets of both
partitions of run R40, coupling included, 4 to 16% above the platform's
figures on M3 to M6. The frame partition's denser routing carries 7 to 15%
more per um on M4 to M6 than the lane's. The resistance stays the
platform's (46.2 and 36.3 ohm/um on M2 and M3, against 29.7 and 31.3 in
the extraction rules), because the routes take more vias than the global
routes, and vias carry 39 to 47% of a routed signal net's resistance. On
the frame partition's 200 worst routed setup endpoints, the routed slack
fell below the global route's estimate by 7.1 ps on average with these
figures, against 27.4 ps with the platform's, with a spread of 11.1 ps and
117 of the 200 among the estimate's worst 200, against 68 (run R42). On
the lane the fitted figures make the estimate 6.8 ps pessimistic on
average. A trial from R40's placement to detailed routing with the fitted
figures read -2.8 ps routed on the lane (R40 -11.5 ps) and -62.8 ps on the
frame partition (R40 -84.2 ps), 1.5 and 22.1 ps below their global routes.

The margins that each stage keeps in hand are below. The runs of one
stage repeat, so they cover what the next stage changes, not a spread
between runs.

.. table:: Margins by stage (ps)

   ============================ ========== ========== ==========================================
   Stage                        Setup      Hold       Covers
   ============================ ========== ========== ==========================================
   Placement repair             25 (frame) none       Tree insertion and global routing
   Tree repair                  20         4 (15 top) Global route estimate, 25 to 50 ps (R16 to R22)
   Global route repair          0          4 (15 top) Routed against estimated, mean 7.1, spread 11.1 (R42)
   ECO round                    8 (lane)   4 (15 top) Routing every net again, worst endpoint 4.5 setup, 1.5 hold (R40)
   ECO round, frame partition   20         4          As above, on the long select paths
   Third top round, FF alone    none       4          Sign-off's one-corner port budgets
   ============================ ========== ========== ==========================================

The ECO round's margin is the one that sign-off sees, less what routing
every net again takes from it: in run R40 the lane's round kept 8.6 ps
and ended at +4.1 ps of setup, the frame partition's last kept 14.5 ps and
ended at +13.2 ps, and hold ended at +3.0 and +3.5 ps from 4 ps. A level
is closed to these figures when sign-off reads at least the round's
margin less 4.5 ps of setup and 1.5 ps of hold.

12 Physical Targets Outside Sign-Off
====================================

12.1 Scripts
------------

Sign-off does not judge the SLVT share, the starting utilization, the top's
channel widths, the IR drop summed across the levels or the clock latency at
the partition port registers. The project's own scripts in ``scripts/``
measure them on each level's database (``build/flow/LEVEL/STAGE.odb``, where
STAGE is ``final`` unless it is given). Every script prints a table and exits
non-zero when its target is missed or when it cannot measure, and a missing
database, SDC, Liberty or sign-off report is a failure. The clock latency
script is a record and has no target of its own.

All five are run from the repository root by
``make -f scripts/Makefile.phys phys-checks``, which runs every check and
fails if any of them failed. A single check is run by its target, for
example ``make -f scripts/Makefile.phys STAGE=3_3_place channels``. Logs are
written to ``build/phys``. The scripts and their targets are listed below.

.. table:: Physical target scripts

   ============================ ============= ===================================== ==================
   Script                       Make target   Measures                              Fails when
   ============================ ============= ===================================== ==================
   ``report_slvt.tcl``          slvt          SLVT cells over standard cells, per   share > 28%
                                              level and over the whole design
   ``report_utilization.tcl``   utilization   Cell and macro area over the core,    start off target
                                              at the floorplan and on STAGE         by > 1 point
   ``report_channels.tcl``      channels      Width of every top channel            width > 12 um
                                                                                    or closed
   ``report_clock_latency.tcl`` clock-latency Clock latency and skew at port        nothing measured
                                              registers and over the tree
   ``report_ir_drop.py``        ir-drop       Top plus worst partition static IR    total > 3%, or a
                                              drop, per rail                        figure is missing
   ============================ ============= ===================================== ==================

The variables below select other inputs or tighten a target. Each is read
from the environment or from make's command line.

.. table:: Variables of the physical target scripts

   ==================================== ============================================== ====================
   Variable                             Effect                                         Default
   ==================================== ============================================== ====================
   ``STAGE``                            Database stage of every level                  final
   ``PHYS_DB_LEVEL``                    Database of one level                          from STAGE
   ``PHYS_START_DB_LEVEL``              Starting database of one partition             2_1_floorplan
   ``PHYS_SLVT_MAX_PCT``                SLVT limit in percent                          28
   ``PHYS_START_TOLERANCE``             Allowed starting deviation in points           1
   ``PHYS_CHANNEL_MAX_UM``              Channel limit in um                            12
   ``LEVELS``, ``MODES``, ``CORNERS``   Sessions of the clock latency record           all
   ``IR_OUT``                           Sign-off output folders as ``LEVEL=FOLDER``    build/signoff/LEVEL
   ==================================== ============================================== ====================

12.2 Method
-----------

The SLVT share counts standard cells whose master name ends in ``_SL``.
Taps, fillers, decaps and macros are left out. The whole-design row counts
the top's own cells and each partition once for every copy that the top
places.

Utilization is standard-cell area plus macro area over the core area, with
taps, fillers and decaps left out as in the outline's sizing rule (section
3.1). The start is read from the floorplan database, after the scan flops are
swapped in. The synthesis column gives the netlist before scan over the same
core, and the STAGE column is reported without a limit.

A channel is a gap between neighbouring partitions in the row, or a gap that
the top keeps free of logic with a placement blockage (the notch excepted).
The width is taken from the boxes of the partitions, SRAMs and die edges that
face each other across it, so a moved macro is seen even where its blockage
stayed behind. The band between the partition row and the SRAM row holds the
top's logic, and the area east of the row lies outside the core, so neither
is a channel.

The clock latency record opens one OpenROAD session for each level, mode and
corner, in the order slow then fast. Each session reads that corner's
Liberty (at the top, the partitions' views of the same corner), the database,
the mode's SDC and propagated clocks. ``final.spef`` is read when STAGE is
``final`` and the file exists. Otherwise the parasitics are estimated from
global routes or from placement, and the output says so. Port registers are
the first register behind each input other than a clock, and the last
register ahead of each output, found over enabled timing arcs, so the mode's
case analysis holds. A register's latency is the mean of the early and late
arrival of the clock at its clock pin, and skew is the maximum less the
minimum. In ``shift`` OpenSTA passes no rising edge through a clock gate
whose test enable is held high, so behind such a gate the falling edge is
read and its edge time is subtracted. At the top only its own registers are
counted, because the partitions are timed as their Liberty views.

The IR drop check reads each level's ``ir_drop_pct`` and its items per
supply net from sign-off's ``report.json``, and adds the top's drop to the
worst partition's on each rail. A level that gives no figure per rail counts
its overall figure on every rail. The drop is not recomputed.

12.3 Results on the Final Databases
-----------------------------------

The figures below come from ``final.odb`` of the lane of run R23 and of
the frame partition and the top of run R26, run from the repository root.

.. table:: SLVT share on final

   ============ ========== ======== ========= ========
   Level        Cells      SLVT     Share     Result
   ============ ========== ======== ========= ========
   mse_lane     38,885     0        0.00%     PASS
   mse_frame    56,363     1,452    2.58%     PASS
   mse_tx       11,159     0        0.00%     PASS
   all levels   223,062    1,452    0.65%     PASS
   ============ ========== ======== ========= ========

Both partitions start within 0.3 points of their targets, and the routed
partitions hold 68.3% and 59.9% of their cores.

.. table:: Partition utilization

   ========= ======== ========== ========== ======== ========== ========
   Level     Target   Core um2   Synthesis  Start    final      Result
   ========= ======== ========== ========== ======== ========== ========
   mse_lane  58%      7,398.2    53.4%      57.88%   68.3%      PASS
   mse_frame 52%      15,602.2   47.8%      51.76%   59.9%      PASS
   ========= ======== ========== ========== ======== ========== ========

The routed top has 13 channels, all within 12 um: 8.016 to 8.208 um
between the partitions, 8.640 um between the south edge and each
partition, 11.080 um west of the salt table and 10.000 um between
neighbouring SRAMs.

The clock latency record on the final databases, at SS in ``func`` with the
extracted SPEF, is listed below. The top counts only its own registers;
its port registers include the reset synchronizers' flops beside the clock
port, which are clocked first (216.1 ps), while sign-off's port skew leaves
the reset ports out.

.. table:: Clock latency on final, SS, func (ps)

   ========= ==================== ======= ======= ======= =======
   Level     Registers            Min     Mean    Max     Skew
   ========= ==================== ======= ======= ======= =======
   mse_lane  whole tree, 4,516    266.6   280.9   307.8   41.2
   mse_frame whole tree, 8,097    252.9   267.8   299.8   46.8
   mse_tx    ``clk``, 1,725       216.1   440.6   490.4   274.3
   mse_tx    ``mgmt_clk``, 91     202.9   211.8   274.9   72.0
   ========= ==================== ======= ======= ======= =======

The summed static IR drop, the top's figure plus the worst partition's on
each rail from the three sign-off runs, is within its 3% budget:

.. table:: Summed static IR drop

   ===== ======== ========= ======== ============= ======== ========
   Rail  mse_tx   mse_frame mse_lane Worst         Total    Result
   ===== ======== ========= ======== ============= ======== ========
   VDD   1.046%   0.588%    0.388%   mse_frame     1.634%   PASS
   VSS   1.103%   0.538%    0.346%   mse_frame     1.641%   PASS
   ===== ======== ========= ======== ============= ======== ========

12.4 Checks on Bad Inputs
-------------------------

Each script was run once on a bad input and failed with a non-zero exit, as
listed below. The inputs were written under ``build/phys`` and are not part
of the repository.

.. table:: Failures on bad inputs

   ======================== ================================================ ==========================
   Script                   Input                                            Result
   ======================== ================================================ ==========================
   report_slvt.tcl          Frame partition database with a third of its     mse_frame 34.16%, FAIL
                            cells swapped to their SLVT masters
   report_utilization.tcl   Lane floorplan database with every tenth logic   start 54.27%, FAIL
                            cell removed
   report_utilization.tcl   ``PHYS_START_TOLERANCE=0.1``                     lane off by 0.15, FAIL
   report_channels.tcl      Top database with ``u_lane3`` moved 6 um east    ``u_lane2`` to ``u_lane3``
                                                                             14.208 um, FAIL
   report_clock_latency.tcl Frame partition database with every register     no port register
                            clock pin disconnected                           measured, FAIL
   report_clock_latency.tcl Default STAGE, and a mode with no SDC            missing file, FAIL
   report_ir_drop.py        Reports with top 1.9% and lane 1.3% on VDD       VDD 3.2%, FAIL
   report_ir_drop.py        Frame report without ``ir_drop_pct``             missing figure, FAIL
   ======================== ================================================ ==========================

13 Flat Timing
==============

13.1 Method
-----------

The top is timed flat across both levels by ``scripts/flat_timing.sh``,
which runs ``scripts/flat_timing.tcl`` in one OpenSTA session for each
corner (slow, fast) and mode (``func``, ``shift``). A session reads the
corner's cell Liberty and the SRAMs' typical Liberty, reads the netlists of
the three levels and links ``mse_tx``, whose netlist instantiates
``u_frame`` once and ``u_lane0`` to ``u_lane3``. The slow corner reads the
SS Liberty and the fast corner the FF Liberty. SLVT is read beside LVT and
RVT because the frame partition's placement uses it.

The top's SPEF is read for the top. Each partition's SPEF is written by the
partition's own run and names its nets without the instance path, so it is
read once for every instance with ``read_spef -path``. OpenSTA joins the
segments of a net that crosses a partition port into one network. On
``bc_west_key[5]`` from the frame partition to ``u_lane1`` the driver sees
2.266 fF of wire, the sum of its three segments (0.417, 1.435 and
0.414 fF).

The top's SDC of the mode is read unchanged. It names only top ports and
leaf pins, so it must read without a warning in the flat design. Its port
budgets count from the mean clock arrival over every register of the flat
design. The SDC derates only the top's SRAMs, so the session gives the
frame partition's two SRAMs the 10% derate that their own SDC gives them.
Clocks are propagated. The SPEF is read before the SDC, which measures the
mean arrival, and again after it, because OpenSTA times a set_load that
follows a SPEF with stale parasitics.

Every required time is searched (``sta::find_requireds``) before the first
slack query. Without it the installed OpenSTA gave 90.2 ps or 58.4 ps of
setup WNS for the same session on the placed netlists, and pin slacks
differed by up to 100 ps between runs. With it, repeated runs give the
same figures, and each session also checks ``worst_slack`` against the
worst enumerated path.

13.2 Checks
-----------

A session fails on any of the conditions below, and the command then exits
with status 1.

.. table:: Failure conditions of a flat session

   ====================== ======================================================
   Condition              Test
   ====================== ======================================================
   Missing file           A netlist, SPEF, SDC or Liberty file is not readable
   Unread parasitics      A SPEF fails to read, or a driver of a loaded net has
                          no parasitics
   SDC warning            ``read_sdc`` prints a warning or an error
   Cell without Liberty   A connected instance has no timing view
   Negative slack         Setup or hold WNS is below 0 in any path group
   Inconsistent slack     ``worst_slack`` and the worst enumerated path differ
                          by more than 0.05 ps
   Untimed crossing       A bus group has no timed path for setup or hold
   ====================== ======================================================

The share of annotated drivers is reported in every session. Drivers whose
nets have no load (a spare tie cell, an unused SRAM output) receive no
parasitics from extraction and are not counted as failures. Taps and
fillers have no Liberty and no signal pins, so they are not counted as
cells without Liberty.

13.3 Bus Crossings
------------------

Every partition port whose name starts with a bus prefix is grouped by
that prefix and by the two sides that its signal joins, where a side is a
partition or the top. Buffers and inverters at the top are walked through,
so a repeated hop still joins its two partitions. A port into a partition is
timed at its loads inside the partition, and a port out of a partition at
the loads that it reaches at the top. A hop between two partitions is
timed at the receiving partition's input. Inputs tied to a constant (the
chain ends of lanes 0 and 3) and open outputs form no group. The placed
netlists give the groups below.

.. table:: Bus groups of the flat design

   ========== ============================================== ==============
   Bus        Joins                                          Ports per join
   ========== ============================================== ==============
   ``bc``     top to frame, frame to lanes 1 and 2,          866
              lane 1 to lane 0, lane 2 to lane 3
   ``blk``    frame to lanes 1 and 2, lane 1 to lane 0,      146
              lane 2 to lane 3
   ``ct``     lane 0 to lane 1, lane 3 to lane 2             142
   ``ct``     lanes 1 and 2 to frame                         141
   ``ph``     lane 0 to lane 1, lane 3 to lane 2             132
   ``ph``     lanes 1 and 2 to frame                         130
   ``cfg``    top to frame                                   77
   ``cfg``    frame to top                                   34
   ``ctx``    frame to top                                   74
   ``s_axis`` top to frame                                   46
   ``s_axis`` frame to top (``s_axis_tready``)               1
   ``m_axis`` frame to top                                   39
   ``m_axis`` top to frame (``m_axis_tready``)               1
   ``rst_n``  top to each partition                          1
   ``scan``   top to each partition, and back                2 (lane),
                                                             4 (frame)
   ========== ============================================== ==============

13.4 Command
------------

The command is run from the project's root. Without settings it times the
final netlists with extracted parasitics and propagated clocks:

.. code-block:: sh

   scripts/flat_timing.sh

Before routing it runs on the placed netlists without parasitics:

.. code-block:: sh

   FLAT_NETLIST=3_3_place FLAT_PARASITICS=none scripts/flat_timing.sh

Without parasitics the clocks are ideal, because a placed netlist has no
clock tree. Every such session prints an ``ESTIMATE`` line, and its row in
the summary is marked as an estimate. The settings are listed below.

.. table:: Settings of the flat timing command

   =================== ================================= ===========================
   Variable            Default                           Use
   =================== ================================= ===========================
   ``FLAT_NETLIST``    ``final``                         Netlist and SPEF name in
                                                         each level's folder
   ``FLAT_PARASITICS`` ``spef``                          ``none`` reads no SPEF
   ``FLAT_CLOCKS``     ``propagated``, or ``ideal``      ``propagated`` or
                       without parasitics                ``ideal``
   ``FLAT_ROOT``       ``build/flow``                    Folder of the level folders
   ``FLAT_SDC``        ``constraints/mse_tx_MODE.sdc``   Constraints of the top
   ``FLAT_CORNERS``    ``slow fast``                     Corners to run
   ``FLAT_MODES``      ``func shift``                    Modes to run
   ``FLAT_OUT``        ``build/flat``                    Output folder
   =================== ================================= ===========================

The output folder holds ``summary.txt`` (WNS, TNS, hold WNS, annotated
share and failures of every session, and the worst setup and hold slack of
every bus group) and a folder for each corner and mode with the session's
log, its worst paths (``paths.rpt``) and its bus groups with the worst port
of each (``buses.rpt``).

13.5 Results on the Routed Netlists
-----------------------------------

On the final netlists and SPEF of run R32 (the top), run R29 (the frame
partition) and run R23 (the lane), with propagated clocks, every partition
copy was annotated (99.05% of the drivers, the rest unloaded), and the
sessions gave the figures below. In ``shift`` the sessions leave
``scan_en`` free, since OpenSTA passes no rising edge through a clock gate
whose test enable is held high: they time every shift path, the lanes'
scan outputs among them, and the functional paths at the shift clock
besides.

.. table:: Flat timing of the routed netlists, runs R26, R31, R32, R35 and R40 (ps)

   ====== ====== ========= ========= ========= ========= ========= ========= ========= ========= ========= =========
   Corner Mode   Setup R26 Setup R31 Setup R32 Setup R35 Setup R40 Hold R26  Hold R31  Hold R32  Hold R35  Hold R40
   ====== ====== ========= ========= ========= ========= ========= ========= ========= ========= ========= =========
   slow   func   -36.7     -9.9      2.1       -3.2      1.4       18.0      18.0      18.0      19.3      18.5
   slow   shift  433.9     287.9     321.5     393.5     427.6     18.0      18.0      18.0      19.3      18.5
   fast   func   112.8     129.1     149.3     126.1     137.3     2.3       2.3       2.3       2.9       3.0
   fast   shift  598.3     508.1     552.3     568.5     594.3     2.3       2.3       2.3       2.9       3.0
   ====== ====== ========= ========= ========= ========= ========= ========= ========= ========= ========= =========

Run R40, the clean-checkout build whose levels are the signed-off set,
passes every session. Its worst setup path at SS is ``s_axis_tlast`` into
the frame partition's ``tag_due`` register, +1.4 ps, with the port buffer
and the repeater on its wire; its worst hold path, +3.0 ps at FF, is
inside lane 0's keystream, as in the lane's own sign-off. Its means at SS
were 464.9 ps (top), 510.5 ps (frame partition), 481.5 to 507.7 ps
(lanes) and 497.5 ps (all levels).

Run R35 (the lane of run R33, the frame partition and top of run R35)
fails in ``slow func`` on ``s_axis_tlast`` into the frame partition's
``take_ready`` register, -3.2 ps, whose port wire had lost its repeater
(section 11.2); its means at SS were 422.1 ps (top), 461.8 ps (frame
partition), 432.6 to 460.9 ps (lanes) and 449.7 ps (all levels). Every
session passes on run R32. The worst setup path at SS is inside the
lanes' AES rounds (``u_keystream/u_aes/state``), +2.1 ps as in the lane's
own sign-off, and the worst hold path is inside the lanes as well. The
frame inputs into the frame partition's input registers (``s_axis`` top
to frame) meet setup by 5.6 ps, from ``s_axis_tkeep[1]``, where runs R26
and R31 missed by 36.7 and 9.9 ps.

The top's SDC counts its port budgets from the register nearest the mean
clock arrival of every register in the session. The sessions print each
level's mean at SS. In run R26 they were the top's registers 441.3 ps, the
frame partition's 450.7 ps, the lanes' 465.4 to 482.7 ps, all levels
465.6 ps, and the reference was a lane register whose late arrival is
498.3 ps against the capture register's early arrival of 426.5 ps. The two
clock paths part at the top's partition clock buffer, so the 5% derates of
both count in full, where inside the frame partition the reference and
the capture register share most of one tree. In run R31, after the trim of
all five delay lines (section 11.1) and with the port repeaters (section
11.2), the means were 425.2 ps (top), 441.8 ps (frame partition), 436.2 to
454.9 ps (lanes) and 443.5 ps (all levels). In run R32, with the frame
partition's line kept, they were 424.5 ps (top), 464.0 ps (frame
partition), 432.9 to 461.1 ps (lanes) and 450.7 ps (all levels), and four
of the six frame control inputs ran on M6 (section 11.2). The third ECO
round's hold buffers on the frame inputs took 15.2 ps of this bus's setup
slack (from +20.8 ps on the second round's netlist). Every other bus
group meets setup by at least 59.2 ps (the ``cfg`` outputs) and hold by
at least 13.1 ps at FF (the top's scan link into the frame partition).
The per-bus figures are in the Bus Plan, section 3.

The reset fan-out that the placed netlists showed (``rst_n`` to lanes 0
and 1, -214.6 ps) is met after routing (+227.8 ps or more on every reset
crossing in run R26).

13.6 Results Before Routing
---------------------------

The final netlists and SPEF do not exist yet, so there is no flat figure
with extracted parasitics. The command was run on a copy of the placed
netlists of the three levels, taken while the partitions were being
rebuilt, so the top's netlist had been placed against earlier partition
views. All figures below are estimates with ideal clocks, and paths through
SRAMs rest on typical-only views.

Without parasitics, the sessions gave the figures below.

.. table:: Flat timing of the placed netlists without parasitics (ps)

   ====== ====== ========= ========= ======== ================================
   Corner Mode   Setup WNS Setup TNS Hold WNS Result
   ====== ====== ========= ========= ======== ================================
   slow   func   58.4      0.0       19.1     pass
   slow   shift  549.5     0.0       19.1     fail, untimed crossings
   fast   func   240.9     0.0       -18.9    fail, negative hold slack
   fast   shift  705.2     0.0       -18.9    fail, negative hold slack and
                                              untimed crossings
   ====== ====== ========= ========= ======== ================================

To try the SPEF path before routing, each level's placed database was given
placement parasitics (``estimate_parasitics -placement -spef_file``), and
these were read as the final SPEF would be. Every loaded driver was
annotated (99.99% of 192,603 drivers, the rest unloaded). The sessions gave
the figures below.

.. table:: Flat timing with placement parasitics (ps)

   ====== ====== ========= ========= ======== ================================
   Corner Mode   Setup WNS Setup TNS Hold WNS Result
   ====== ====== ========= ========= ======== ================================
   slow   func   -222.4    -616,909  39.0     fail, negative setup slack
   slow   shift  101.5     0.0       39.0     fail, untimed crossings
   fast   func   116.8     0.0       4.0      pass
   fast   shift  388.7     0.0       4.0      fail, untimed crossings
   ====== ====== ========= ========= ======== ================================

The worst setup path at slow ``func`` lies inside the frame partition
(``u_lookup/record_tci[14]``, -222.4 ps). The bus groups with negative setup
slack at slow ``func`` are listed below. The chain hops have 260 to 536 ps
of setup slack. At the fast corner the scan inputs have the least hold
slack (13.9 ps into the frame partition, 15.9 ps into the lanes), and every
other bus group has at least 42 ps.

.. table:: Bus groups with negative setup slack, placement parasitics, slow func

   ========== ============= ========== ======================================
   Bus        Join          Setup (ps) Worst port
   ========== ============= ========== ======================================
   ``rst_n``  top to lane 0 -214.6     ``u_lane0/rst_n``
   ``rst_n``  top to lane 1 -203.8     ``u_lane1/rst_n``
   ``ctx``    frame to top  -139.8     ``u_frame/ctx_valid``
   ``s_axis`` top to frame  -41.4      ``u_frame/s_axis_tvalid``
   ``s_axis`` frame to top  -21.5      ``u_frame/s_axis_tready``
   ========== ============= ========== ======================================

The reset is the flat view's own finding. The top drives ``rst_n`` of
``u_frame``, ``u_lane0`` and ``u_lane1`` and its own ``core_rst_n``
register from one BUFx2 (``place3927``, 49 fF, 394 ps slew), and the lane's
port buffer then drives 46 fF inside the lane, which takes 454 ps. Neither level sees this alone, because each
times the other through a Liberty view. The negative hold slack without
parasitics lies at the address pins of the top's H-power SRAM (50 ps
library hold, before hold repair), and placement wires lift it to 4.0 ps.

13.7 Limits
-----------

In ``shift`` the sessions leave ``scan_en`` free (section 13.5), so they
time a superset of shift mode's paths: with ``scan_en`` held high the
lanes' last chain flops, clocked through clock gates whose test enable is
high (``u_lane0/u_context/g_slot[0].u_icg``), get no rising edge in
OpenSTA (section 7.2). The mean clock arrival in ``sta`` counts the SRAMs'
clock pins, which an ``openroad`` session leaves out. The port budgets of
the flat sessions count from the mean of every level's registers, and the
top's sign-off from the mean of the top's own registers (section 13.5).
