==================================================================
Runs R27 to R30: Frame Partition Head Registers and Top Clock Trim
==================================================================

1 Changes
=========

Run R26 left the frame partition 6.9 ps short on 12 endpoints, the output
stage's frame queue read into its skid and output data registers, and
flat timing 36.7 ps short on the frame input's valid bit (Runs R25 and
R26, sections 3 and 5). These runs changed the following (Specification,
section 2):

* the output stage's frame queue keeps its head decision in a register
  of its own (``frame_head``), loaded a cycle ahead from the entry after
  the read pointer or from the decision written in that cycle (run R27);
* the output stage's prefetch keeps its head beat in a register of its
  own (``head``) with up to two beats behind it, so that the departure
  selects only between two values formed from registers and the SRAM's
  read data (run R29);
* the frame output's ready input (``m_axis_tready``) gets a minimum input
  delay of 15 ps in the partition's constraints and budget: the top's port
  buffer and its wire to the corner pin took at least 16.2 ps at FF in run
  R26, and at 0 ps hold repair put a 63 ps buffer (SS) on its path into
  the output registers in run R27's placement (run R29);
* the partition flow's useful skew step skips the names of an earlier
  round's buffers, and a third ECO round can be named (``ECO3_LEVELS``);
* the top flow puts a repeater halfway along each frame input's wire from
  its port buffer (``port_repeaters.tcl``), and its first ECO round takes
  one buffer out of a partition's clock delay line where the routed
  parasitics put the partition's registers more than 15 ps after the
  top's, if they then stay within 10 ps before it
  (``block_rebalance.tcl``) (run R28).

New assertions check the frame queue's head register against the queue's
head entry, and the prefetch head's presence and behind count against
the prefetch count. A faulted forwarding of each register made the bench
fail (Test Plan, section 6.4).

2 Run R27: frame partition with the frame queue's head register
===============================================================

Run R27 built the partition from synthesis at eight threads on the first
RTL change alone. Placement ended at +23.5 ps (ideal clocks) and the
tree at +9.8 ps after repair (1,812 hold buffers). Global routing read
-62.1 ps; its hold repair then put 705 buffers on 649 endpoints (hold
-15.6 to +4.0 ps), after which the stage read -178.3 ps with inverters
behind the output registers at up to 634 ps of slew. A global route of
the same database in a session of its own read -62.9 ps, on the prefetch
read pointer through the 3-entry prefetch read and the head beat's class
decode into ``m_axis_tdata[5]``, the path that run R29's prefetch head
register takes out. The run was stopped by the kernel at 80% of a
detailed routing pass (out of memory, 19.7 GB), while run R28 and run
R29 ran beside it. Its layout was not used.

3 Run R28: top level trial on run R26's partitions
==================================================

Run R28 built the top at six threads in a second checkout, on the views
of run R26's frame partition and run R23's lane, with the port repeaters
and the delay line trim.

.. table:: Run R28, top level (flow's own figures)

   ==================== ============== ===================================
   Stage                Setup (ps)     Note
   ==================== ============== ===================================
   Placement            +18.3          46 port repeaters (BUFx12f)
   Tree, repaired       +19.3 / +12.8  setup / hold, 2,415 hold buffers
   Global route         +3.7 / +15.0   after repair
   Routed, extracted    -4.4
   ECO, estimate        +11.8          delay buffers out of lanes 0, 2, 3
   ECO, extracted       +11.7 / +14.3  setup / hold
   ==================== ============== ===================================

On the routed parasitics the trim read lane 0's registers at 483.9 ps,
lane 2's at 496.7 ps and lane 3's at 497.9 ps against the top's mean of
464.7 ps, and took out one delay buffer from each (25.5 to 26.5 ps).
Flat timing at SS in func on these netlists (``scripts/flat_timing.sh``
with ``FLAT_CORNERS=slow FLAT_MODES=func``, other sessions not run) gave:

.. code-block:: text

   slow   func   FAIL    -10.3   -49.1   18.0   99.05%  negative setup slack
   clock arrival: clk top mean 436.9 ps, u_frame 448.1 ps, u_lane0 441.9 ps,
   u_lane1 462.9 ps, u_lane2 456.4 ps, u_lane3 457.4 ps, all levels 451.6 ps

against -36.7 ps (TNS -196.9 ps) and an all-level mean of 465.6 ps on run
R26. The worst path is still the frame input's valid bit into
``u_frame/u_ingress/icv_due``: the reference register now arrives at
481.7 ps (498.3 ps in run R26), and the wire from the port buffer to the
partition's first buffer takes 23.3, 46.1 and 42.5 ps through the
repeater, with 15 ps of slew at the partition's pin (165 ps in run R26).

4 Run R29: frame partition with both head registers
===================================================

Run R29 built the partition from synthesis at eight threads in a third
checkout, on both RTL changes and the ready input's minimum delay,
started 33 minutes after run R27.

.. table:: Runs R26, R27 and R29, frame partition (flow's own figures)

   ================== ============== ============== ==============
   Stage              R26 (ps)       R27 (ps)       R29 (ps)
   ================== ============== ============== ==============
   Synthesis, area    7,452.7 um2    7,435.8 um2    7,404.7 um2
   Placement          +20.2          +23.5          +21.7
   Tree, repaired     +4.7 / +2.8    +9.8 / +2.7    +17.4 / +3.0
   Global route       -72.7          -62.1          -24.2
   Global route,      -66.1 / +1.8   -178.3 / -0.1  -52.0 / +3.5
   repaired
   Routed, extracted  -93.9          stopped        -97.4
   ECO 1, estimate    -1.1                          +8.2
   ECO 1, extracted   -8.9                          -55.0
   ECO 2, estimate    +0.9                          +8.1
   ECO 2, extracted   -6.9                          -1.8
   ECO 3, estimate                                  +8.6
   ECO 3, extracted                                 +5.2 / +3.5
   ================== ============== ============== ==============

Global routing before repair read 38 ps better than run R27's. Its hold
repair (226 buffers) again cost setup, from -24.2 to -52.0 ps. After the
first ECO round's routing, three endpoints missed: the register port's
SA (``u_lookup/cfg_sa_held``) through the 256-way attribute read into
``u_lookup/cfg_rdata[1]`` (-55.0 ps) and ``[3]`` (-21.9 ps), where a BUFx5
drove 48 loads and 40.5 fF of rerouted wire in 162 ps, and
``u_lookup/recent_change[0]`` (-0.4 ps). The second round's useful skew
found one delay buffer and no register it could move on that path, and
its sizing brought the worst endpoint to -1.8 ps after routing (one
endpoint, TNS -1.8 ps). Sign-off's ``slack`` check on that database
(``--only slack``) read the same: -1.8 ps from ``u_lookup/cfg_sa_held[3]``
into ``u_lookup/cfg_rdata[2]``, 1 of 16,418 endpoints, hold +2.7 ps.

The flow's third ECO round (``ECO3_LEVELS``, now run for the frame
partition), whose useful skew step now skips the names that the second
round took, brought the estimate to +1.9 ps by useful skew and +8.6 ps by
sizing, and the routed result to +5.2 ps setup and +3.5 ps hold. The
partition was finished from that round's database.

5 Frame partition sign-off
==========================

Run R29's layout (third ECO round) was copied into the main checkout's
build folder, and the partition was signed off there with every check,
after its pending row for ``slack`` was removed. The run ends SIGNOFF PASS
with 27 checks passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 439 s
   PASS  coverage     3 of 3 items passed, 540 s
   PASS  clocks       10 of 10 items passed, 1084 s
   PASS  mutants      2 of 2 items passed, 1138 s
   PASS  rtl          7 of 7 items passed, 1144 s
         note: not a full proof: 28 of 26666 compare points rest on 20000
         random cycles (u_egress.checksum_delta[10], ... and 25 more)
   SIGNOFF PASS mse_frame: 27 passed; not applicable: frozen, antenna,
         rebuilt, levels, goals, faults, record

.. table:: Frame partition sign-off, runs R26 and R29

   ============================ ================ ================
   Figure                       R26              R29
   ============================ ================ ================
   Verdict                      OPEN (slack)     PASS
   Setup, SS, func              -6.9 ps, 12      +5.2 ps
   Hold, FF, func / shift       +3.6 ps          +3.5 / +3.0 ps
   Setup, SS, shift             +2.10 ns         +2.09 ns
   Port register skew, SS       32.0 ps          28.5 ps
   IR drop                      0.59%            0.58%
   Cells, synthesis / placed    47,437 / 56,363  46,958 / 55,493
   Utilization, routed          59.9%            60.3%
   Power                        41.0 mW          40.9 mW
   Coverage, lines / branches   100 / 99.8%      100 / 99.8%
   Mutants, all / control       28/30, 17/20     28/30, 17/20
   ============================ ================ ================

The scan shift simulation (``make -C sim scan-mse_frame``) traces and
flushes four chains of 2,024, 2,025, 2,025 and 2,025 flops on the final
netlist; the four-state run (``make -C sim xprop``) samples 9,886 core
and 842 management cycles with no unknown control output. The lane
(layout of run R23) was signed off again on this RTL: SIGNOFF PASS, setup
+2.1 ps, hold +2.3 ps.

6 Runs R30 and R31: top level on run R29's views
================================================

Run R30 built the top at eight threads on the views of run R29's second
ECO round, while the third round ran; it was stopped in its ECO round
once the third round met setup, and its layout was not used. Run R31
built the top from synthesis at eight threads on the final views of run
R29 (third round) and run R23.

.. table:: Runs R26 and R31, top level (flow's own figures)

   ==================== ============== ============== =================
   Stage                R26 (ps)       R31 (ps)       Note (R31)
   ==================== ============== ============== =================
   Placement            +18.3          +10.8          46 port repeaters
   Tree, repaired       +24.4 / +12.8  +19.1 / +12.7  2,212 hold buffers
   Global route         +2.6 / +15.0   +2.8 / +12.5   after repair
   Routed, extracted    +19.7 / -1.6   +40.1 / -9.5   after the trim
   ECO, extracted       +9.5 / +14.0   +21.2 / +3.3   663 hold buffers
   ==================== ============== ============== =================

On the routed parasitics the trim read the frame partition's registers
at 486.3 ps, the lanes' at 473.4 to 494.2 ps, against the top's mean of
455.6 ps, and took one delay buffer out of each of the five lines (25.5
to 26.4 ps each); hold then missed by 9.5 ps before the round's repair,
which put in 663 hold buffers. Three of the 46 port repeaters, that of
``s_axis_tvalid`` among them, were taken out again by a timing repair
after placement (all 46 stand in the placed netlist).

7 Top sign-off and flat timing
==============================

Run R31's top was signed off with every check, after the pending row for
``levels`` was removed, since both partitions had passed. The run ends
SIGNOFF FAIL with 27 checks passed and two failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 36 s
         fail slew/func/SS: 1 pins over; worst wire5185/A 0.3405 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst wire5185/A 0.3405 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed, 127 s
         fail slew/func/TT: 72.142 ps (at most 60), u_reg_mgmt.reg_rdata[4]$_DFFE_PP_/CLK; 2 of 1807 pins over
         fail slew/shift/TT: 72.142 ps (at most 60), u_reg_mgmt.reg_rdata[4]$_DFFE_PP_/CLK; 2 of 1807 pins over
   PASS  drc          3 of 3 items passed, 1848 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF FAIL mse_tx (not signed off): 27 passed; failed: clocks, electrical

``wire5185`` is a BUFx10 repeater in the channel east of the frame
partition (x = 204.3 um, y = 77.0 um), driven by a BUFx2 in the band
147 um away; the ECO round's slew repair sizes before its routing, and
its channel repeaters take only loads below the partition row. The two
clock pins are flops of the register port's management clock,
``u_reg_mgmt.reg_rdata[4]`` (72.1 ps) and ``held_data[5]`` (63.0 ps).
Both misses were listed in ``signoff/pending`` after the run; a run of
those two checks alone with the rows in place (``--only
electrical,clocks``) reads OPEN for both.

.. table:: Top sign-off, runs R26 and R31

   ============================ ================ ================
   Figure                       R26              R31
   ============================ ================ ================
   Verdict                      OPEN (levels)    FAIL (clocks,
                                                 electrical)
   Setup, SS, func              +9.5 ps          +19.6 ps
   Hold, FF                     +14.0 ps         +3.3 ps
   Setup, SS, shift             +433.9 ps        +287.9 ps
   Port register skew, SS       25.6 ps          39.5 ps
   IR drop                      1.10%            1.11%
   Cells, synthesis / placed    5,510 / 11,159   5,510 / 11,751
   Power                        102.5 mW         102.5 mW
   Coverage, lines / branches   98.9 / 99.6%     98.9 / 99.6%
   Mutants, all / control       28/30, 18/20     28/30, 18/20
   ============================ ================ ================

Flat timing (``scripts/flat_timing.sh``, all four sessions) on run R31's
top, run R29's frame partition and run R23's lane:

.. code-block:: text

   Corner Mode   Status   Setup WNS  Setup TNS  Hold WNS  Annotated
   slow   func   FAIL         -9.9      -51.9      18.0    99.05%
   slow   shift  PASS        287.9        0.0      18.0    99.05%
   fast   func   PASS        129.1        0.0       2.3    99.05%
   fast   shift  PASS        508.1        0.0       2.3    99.05%
   clock arrival: clk top mean 425.2 ps, u_frame 441.8 ps, u_lane0 439.4 ps,
   u_lane1 436.2 ps, u_lane2 453.5 ps, u_lane3 454.9 ps, all levels 443.5 ps

The eight endpoints that miss are the frame inputs (``s_axis_tkeep``,
``s_axis_tvalid``, ``s_axis_tlast``) into the frame partition's input
registers (``armed_sc``, ``take_ready``, ``stall_value``, ``icv_due``,
``stall_loaded``, ``tag_due``), the worst at -9.9 ps. On ``s_axis_tvalid``
the top's port buffer now drives the partition's pin directly (its
repeater was taken out after placement), and that wire and the
partition's first buffer take 94.9 ps. The bus table stands in the Bus
Plan, section 3.

The project's other checks on these layouts: scan flush on every chain
of every level (``make -C sim scan``; the top's 16 chains, the frame
partition's four, the lane's two), the four-state run (no unknown
control output), the routed-netlist workload (``make -C sim latency``:
1000 permille, no extra stall, 31 cycles), SLVT (frame partition 2.21%,
all levels 0.55%), utilization (frame partition 51.94% at the start,
59.8% routed), channels (8.016 to 11.08 um), clock latency and the
summed IR drop (1.622% on VDD, 1.683% on VSS) pass.
