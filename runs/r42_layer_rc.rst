======================================================
Run R42: Global-Route Estimates Against the Extraction
======================================================

1 Comparison
============

In run R40 the routed slack before the first ECO round was far worse than
the global route's after its repair. The frame partition read -29.5 ps
(TNS -281.6 ps) on global route parasitics and -84.2 ps (TNS -2,344.5 ps)
routed, the lane -0.3 ps and -11.5 ps. The repair before routing therefore
worked on other paths than those that missed once routed. Run R42 measures
where the estimate parts from the extraction, on R40's databases of both
partitions, read-only.

Every figure comes from ``scripts/rc_correlation.tcl``, run in each level's
flow environment (``make -C flow LEVEL=... run``), and
``scripts/rc_correlation.py``. The Tcl script loads a database as the flow
stages do (``load_corners.tcl``, propagated clocks, the scan enable freed,
the SDC read again on the loaded parasitics with
``mse_constraints_on_parasitics``). It reads ``5_1_grt.odb`` with
``estimate_parasitics -global_routing``, and ``5_2_route.odb`` with
``5_2_route.spef`` read for each corner, as the first ECO round times it.
It writes each endpoint's worst slack (setup at SS, hold at FF), each
net's wire length per layer from the routed wires or from the guides, and
the estimate's SPEF. The Python script fits the layer RC and compares the
two stages. Both fail when a file is missing, when a routed net has no
parasitics or when a SPEF line is not understood. Each level was run as
follows, and the physical set of section 2 the same way as
``layer_rc.tcl``, from a file of its values::

   make -C flow LEVEL=mse_frame THREADS=4 run SCRIPT=$PWD/scripts/rc_correlation.tcl \
     RC_STAGE=route RC_OUT=$PWD/build/rc/mse_frame/route
   make -C flow LEVEL=mse_frame THREADS=4 run SCRIPT=$PWD/scripts/rc_correlation.tcl \
     RC_STAGE=grt RC_OUT=$PWD/build/rc/mse_frame/grt
   make -C flow LEVEL=mse_frame THREADS=4 run SCRIPT=$PWD/scripts/rc_correlation.tcl \
     RC_STAGE=grt RC_OUT=$PWD/build/rc/mse_frame/grt_layer_rc \
     RC_LAYER_RC=$PWD/flow/scripts/layer_rc.tcl
   scripts/rc_correlation.py build/rc/mse_frame --spef build/flow/mse_frame/5_2_route.spef \
     --estimates grt grt_layer_rc

The fit over both partitions adds ``--pool
build/rc/mse_lane:build/flow/mse_lane/5_2_route.spef --estimates``.

The global route readings equal R40's logs for setup (frame -29.5 ps, lane
-0.3 ps) and the routed ones equal the first ECO round's (frame -84.2 ps,
TNS -2,344.5 ps; lane -11.5 ps, TNS -55.8 ps). Hold on global route
parasitics reads +4.1 ps (frame) and +3.4 ps (lane) against the log's +2.3
and +3.0 ps, because the global route stage read the SDC on its estimate
before repair and this run reads it on the estimate after repair.

2 Layer RC
==========

Resistance and capacitance per um were fitted by least squares over the
signal nets of at least 5 um, with each net's extracted total (ground and
coupling capacitance, and the sum of its resistors) as the target. The
capacitance model is a value per layer times the routed length on it plus
one value per via; the resistance model is a value per layer plus one per
cut layer times the number of vias. The fit over both partitions takes
26,566 nets (frame 15,470, lane 11,096). Its capacitance residual is
0.680 fF rms on a mean net of 5.009 fF (R² 0.977) and its resistance
residual 1.2 ohm rms on a mean of 1,028 ohm (R² 1.0000).

The fitted values are compared with the platform's below, with the
resistance that the extraction rules give for a minimum-width wire.

.. table:: Run R42, layer RC of the signal nets (ohm/um, fF/um)

   ====== ========== ========== ========== ========== ========== ========== ==========
   Layer  R platform R rules    R fitted   C platform C frame    C lane     C fitted
   ====== ========== ========== ========== ========== ========== ========== ==========
   M2     46.23      29.71      29.73      0.1845     0.1789     0.1547     0.1798
   M3     36.33      31.29      31.28      0.1540     0.1756     0.1679     0.1758
   M4     20.31      18.04      18.01      0.1894     0.2040     0.1898     0.2007
   M5     19.30      18.99      18.98      0.1716     0.2070     0.1794     0.1988
   M6     11.86      11.88      11.86      0.1761     0.1895     0.1759     0.1903
   ====== ========== ========== ========== ========== ========== ========== ==========

The fitted vias read 17.7 ohm on V1 to V3 and 12.2 ohm on V4 and V5,
against the platform's 17.2 and 11.8 ohm. Resistance is a matter of
geometry and one set serves both partitions exactly. Capacitance is not:
on M4 to M6 the frame partition's nets carry 7 to 15% more per um than the
lane's, since its denser routing gives them more coupling, and the fitted
set lies within 4% of the frame partition's and, on M3 to M6, within 11%
of the lane's. M2 is the weakest term (the lane's fit reads 0.155 fF/um),
since few nets run far on it. Nets with 80% of their length on one layer
give medians close to the fit on M3 to M6 (M5 0.207 fF/um over 1,675 nets,
M4 0.201 fF/um over 1,736 nets).

Clock nets (1,182 of at least 5 um) fit the same resistance, but their
capacitance per layer is poorly set (M5 0.136, M4 0.212 fF/um), because
most are short leaf nets whose vias carry 54 to 60% of the resistance.
Over all routed wire, the extraction gives 0.1938 fF/um and 39.8 ohm/um
for signal nets and 0.1817 fF/um and 63.4 ohm/um for clock nets, vias
and pin access included. Vias carry 39% (frame) and 47% (lane) of the
signal nets' extracted resistance.

Two sets were tried on the global routes (section 4). The physical set
takes every fitted value of the table above, resistance and vias included.
``flow/scripts/layer_rc.tcl`` takes the fitted capacitance and keeps the
platform's resistance, because the routes carry more vias than the global
routes, which the platform's higher M2 and M3 figures cover (section 3).
Both keep the platform's M1, M7 capacitance and V6 to V8, which no
partition wire uses, and both give the figures over all routed wire as
their ``set_wire_rc`` values.

3 Estimate Against Extraction
=============================

The guides hold about as much wire as the routes but on other layers. The
detailed router moves wire from M2 to M4, as the table below shows for the
nets that both stages hold.

.. table:: Run R42, wire length per layer, guides against routes (um)

   ====== ========== ========== ======= ========== ========== =======
   Layer  Frame      Frame      Ratio   Lane       Lane       Ratio
          routed     guides             routed     guides
   ====== ========== ========== ======= ========== ========== =======
   M2     73,555     86,520     1.176   36,606     46,124     1.260
   M3     188,674    184,978    0.980   97,302     95,841     0.985
   M4     120,676    104,072    0.862   66,430     54,980     0.828
   M5     122,390    118,919    0.972   41,120     39,025     0.949
   M6     48,576     47,342     0.975   12,285     11,099     0.903
   ====== ========== ========== ======= ========== ========== =======

Per net, the guides hold 0.989 (frame) and 0.981 (lane) of the routed
length at the median, and 0.89 to 1.01 between the 10th and 90th
percentile.
The estimate's totals over the signal nets are given below as a share of
the extraction's.

.. table:: Run R42, estimate over extraction, signal and clock nets

   ========== ======= ========= ========= ============== ==============
   Level      Nets    C, plat.  R, plat.  C, fitted RC   R, fitted RC
   ========== ======= ========= ========= ============== ==============
   mse_frame  signal  0.905     1.042     0.988          0.916
   mse_frame  clock   1.140     1.259     1.197          1.107
   mse_lane   signal  0.989     1.071     1.070          0.944
   mse_lane   clock   1.135     1.238     1.218          1.097
   ========== ======= ========= ========= ============== ==============

With the fitted capacitance the frame partition's signal nets come within
1.2% in total, but per net they still spread from 0.88 to 1.24 of the
extraction (10th to 90th percentile). With the physical resistance the
estimate falls 8% short of the extraction on the frame partition and 6%
on the lane, because the detailed routes take more vias than the global
routes' layer changes. The platform's resistance leaves it 4 to 7% over.

The clock nets read 14 to 22% more capacitance than extracted while their
guides hold 2 to 3% less wire than the routes. The excess is therefore not
in the guides, and most likely lies in the estimate's connections from
each sink to the centre of its global cell, which the guides do not count.
That was not measured.

4 Endpoint Slack
================

For the 200 worst routed endpoints of each check, the difference of the
routed slack from the global route estimate's is given below for the
platform's layer RC and for the two fitted sets of section 2, each
sourced after the platform's file on the same global routes (estimates
only, no repair). "Common" counts the routed worst 200 that are among the
estimate's worst 200.

.. table:: Run R42, routed minus estimated slack, worst 200 routed endpoints (ps)

   ========== ====== ============ ======= ====== ============ ======= ============ ===========
   Level      Check  Layer RC     Mean    Std    Correlation  Common  Estimate WNS Estimate TNS
   ========== ====== ============ ======= ====== ============ ======= ============ ===========
   mse_frame  setup  platform     -27.4   12.3   0.619        68      -29.5        -281.6
   mse_frame  setup  physical     -12.8   11.9   0.627        117     -31.1        -1,217.8
   mse_frame  setup  layer_rc     -7.1    11.1   0.669        117     -38.7        -2,075.3
   mse_frame  hold   platform     -1.3    1.3    0.466        137     +4.1         n/a
   mse_frame  hold   physical     -1.4    1.2    0.527        139     +3.7         n/a
   mse_frame  hold   layer_rc     -1.3    1.4    0.430        133     +3.5         n/a
   mse_lane   setup  platform     -5.1    8.0    0.378        134     -0.3         -0.3
   mse_lane   setup  physical     +2.7    8.2    0.411        133     -10.6        -167.5
   mse_lane   setup  layer_rc     +6.8    7.5    0.477        139     -13.3        -352.5
   mse_lane   hold   platform     -0.8    1.3    0.416        141     +3.4         n/a
   mse_lane   hold   physical     -0.8    1.4    0.412        140     +3.2         n/a
   mse_lane   hold   layer_rc     -0.4    1.4    0.418        144     +2.7         n/a
   ========== ====== ============ ======= ====== ============ ======= ============ ===========

The routed figures are frame -84.2 ps (TNS -2,344.5 ps) and hold +0.7 ps,
lane -11.5 ps (TNS -55.8 ps) and hold +0.8 ps. On the frame partition's
setup endpoints whose worst path starts at the same point in both stages
(192 to 198 of 200), the data path alone is 22.4 ps slower routed than
estimated with the platform's RC, 12.3 ps with the physical set and 7.5 ps
with ``layer_rc.tcl``. The clock is estimated 22.5 ps late at the capture
registers with the platform's RC and 34.6 to 36.9 ps with the fitted sets,
and 17.5 to 37.3 ps late at the launch registers, so it moves the slack
little.
On the lane ``layer_rc.tcl`` makes the data paths 3.1 ps faster routed than
estimated (138 endpoints with the same startpoint).

5 Result
========

``layer_rc.tcl`` takes the frame partition's mean setup error from -27.4
to -7.1 ps and its correlation from 0.62 to 0.67, puts 117 of the routed
worst 200 endpoints among the estimate's worst 200 against 68, and brings
the estimated TNS to -2,075.3 ps against -2,344.5 ps routed. On the lane
the estimate turns 6.8 ps pessimistic on average, with the worst slack at
-13.3 ps against -11.5 ps routed and a correlation of 0.48 against 0.38.
One set therefore does not serve both partitions exactly: the lane's nets
carry 6% less capacitance per um of routed wire than the frame
partition's (0.1858 against 0.1972 fF/um).

The spread of 11 ps (frame) and 7.5 ps (lane) is hardly moved by any set,
since it comes from the nets' own scatter rather than from the layer
values: the layer mix of guides and routes, the vias that the routes add,
and the coupling that a per-layer value averages. Hold correlates no
better with either set, and its error stays near 1 ps.

6 Trial with the Fitted Capacitance
===================================

``layer_rc.tcl`` was then sourced by ``load_corners.tcl`` in place of the
platform's figures, and both partitions were taken from R40's placement
through the tree, global routing and detailed routing in trial folders,
at 10 threads (frame partition) and 5 (lane). The routed slack before the
first ECO round, on the trial's own extraction, against R40's is below::

   level      stage    R40 WNS / TNS / hold (ps)    trial WNS / TNS / hold (ps)
   mse_lane   tree     +10.4 / 0 / +2.7            -25.0 / -814.3 / +3.4
   mse_lane   global    -0.3 / -0.3 / +3.0          -1.3 / -1.3 / +3.9
   mse_lane   routed   -11.5 / -55.8 / +0.8         -2.8 / -2.8 / -4.2
   mse_frame  tree     +17.4 / 0 / +3.0            +15.8 / 0 / +3.5
   mse_frame  global   -29.5 / -281.6 / +2.3       -40.7 / -917.9 / +1.5
   mse_frame  routed   -84.2 / -2,344.5 / +0.7     -62.8 / -2,398.5 / -1.4

The gap from global route to routed fell from 11.2 to 1.5 ps on the lane
and from 54.7 to 22.1 ps on the frame partition, whose global route
repairs hold only (setup repair there made it worse in run R16). The
lane's tree stage, which repairs on placement estimates with the fitted
``set_wire_rc`` figures, now ends at -25.0 ps, and the repair on global
route parasitics then takes it to -1.3 ps. Both routes ended with no
violation and global routing with no overflow. Routed hold is lower
(-4.2 and -1.4 ps), which the ECO round repairs. The flow keeps the
fitted figures.

7 Open
======

- The ECO rounds were not run on the trial, so the figures after them,
  and at sign-off, are not known yet.
- The top was not compared, so M7 keeps the platform's capacitance.
- The clock nets' estimate stays 10 to 26% over the extraction with every
  set, for a reason not yet measured. ``load_corners.tcl`` still sets the
  clock wires to M5's figures.
- A resistance set fitted to the guides' lengths, which would take in the
  routes' extra vias directly, was not tried, nor a set for each
  partition.
