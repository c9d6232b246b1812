===================================================================
Runs R25 and R26: Frame Partition Head Register and Ready Decision
===================================================================

1 Changes
=========

Run R24 left the frame partition 14.6 ps short on two register paths and
one leaf net over the clock slew limit (Run R24, section 3). Run R25
changed the partition's RTL, constraints and flow as follows
(Specification, section 2):

* the message order keeps its head entry in a register of its own, loaded
  a cycle ahead from the entry behind the head or from the cycle's push,
  and two one-hot copies of the head's slot select the queued block with
  an and-or. The order read pointer no longer passes the 16-entry read and
  an 8:1 multiplexer on its way to the message registers. New assertions
  compare the register and its copies with the order in every cycle;
* the order count's next value is formed from registers for a push and
  for none, and the push handshake selects between them;
* the ``ctx_pn`` output register loads only at a table read that sends a
  context request. It had loaded at every read, like ``look_pn`` beside
  it, and the ``rtl`` check's reading of the RTL merged the two;
* the frame inputs (``s_axis_*``) get a minimum input delay of 20 ps in
  both modes. At 0 ps the flow's hold repair had put a 42 ps buffer (SS)
  on the keep input's path to the ready register, the path that missed
  flat timing by 39.2 ps. The top's port buffer and band wire take at
  least 31.4 ps at FF (run R24's routed top);
* the partition's flow gives each SRAM clock pin a clock buffer of its
  own after the tree (``mse_memory_clocks``, as at the top), where the pins
  had joined the nearest leaf net.

Run R26 added two RTL changes on top, once run R25's placement showed the
keep input going through nine gates to the ready register (-6.3 ps with
ideal clocks, -26.9 ps on the tree):

* the input's ready and stall decisions on the beat's valid, last and
  keep bits stand in a kept instance (``mse_frame_ready``), which synthesis
  maps apart, so that those bits pass only the last gates ahead of the
  registers;
* register copies that load in every cycle are built without a load
  input (``mse_frame_copy`` with ``ENABLE = 0``). With the load tied high
  at the parent, each flop had kept a multiplexer in front of it, since
  the copies are kept apart in synthesis.

The bench, coverage (100% of lines, 99.8% of branches) and mutants (28 of
30, 17 of 20) pass on both RTL versions. A faulted copy of the head
register's forwarding made the bench fail at the new assertion
(Test Plan, section 6.4).

2 Frame partition
=================

Both runs built the partition from synthesis at the same settings: run
R25 at eight threads (build folder ``mse_frame_r25``), run R26 at six in a
second checkout, started 42 minutes later, while run R25 routed.

.. table:: Runs R25 and R26, frame partition

   ================== ============== ============== ==========================
   Stage              R25 (ps)       R26 (ps)       Note
   ================== ============== ============== ==========================
   Synthesis          48,071 cells   47,440 cells   7,503.6 and 7,452.7 um2
   Placement          -6.3           +20.2          ideal clocks
   Tree, repaired     -29.3 / +1.1   +4.7 / +2.8    setup / hold; 1,433 and
                                                    1,844 hold buffers
   Global route       -83.8 / +3.5   -66.1 / +1.8   after repair
   Routed, extracted  -155.6         -93.9          TNS -14.89 and -10.19 ns
   ECO 1, estimate    -20.7          -1.1
   ECO 1, extracted   -40.9          -8.9           TNS -662.3 and -25.0 ps
   ECO 2, estimate    -24.0          +0.9           14 and 4 delay buffers
   ECO 2, extracted   -24.3          -6.9           TNS -103.5 and -34.9 ps
   ================== ============== ============== ==========================

In run R25 the head register took the order read pointer off the
critical paths: after placement every register path had at least
+21.7 ps, and the misses were all on the frame input. On the routed
parasitics the worst path was a weak inverter on the lane result's write
enables into the return slots (312.8 ps of slew, -155.6 ps), which the
first ECO round's sizing mended. Run R25 ended at -24.3 ps in the ECO
(-33.8 ps in the flow's final report, both corners loaded) on the keep
input into the ready register and its copy (``u_ingress/u_ready_port``,
``u_ingress/take_ready``), where the second round's useful skew found no
register that hold allowed it to move.

In run R26 the same inputs reached the ready register with +0.1 ps and
its copy with -2.4 ps after the first ECO round. The other misses left
after that round, five endpoints in all, were the output stage's
prefetch read into the output and skid registers (-8.9 ps) and the
register port's SA into the read data (-6.0 ps). The second round put four delay buffers in
front of capture registers and then sized cells.

The second round's buffers needed a third round to go further, which the
flow does not yet run; an attempt by hand on run R26's second-round
database stopped in the useful skew step (``invalid command name "NULL"``
at its first new buffer), because the step names its buffers by round
and index only, and the second round's names were already taken.

3 Frame partition sign-off
==========================

Run R26's layout was copied into the main checkout's build folder, and
the partition was signed off there with every check. The run ends
SIGNOFF OPEN with 26 checks passed and only ``slack`` open:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 602 s
         fail setup/func/SS: -0.006891 ns (at least 0),
         u_egress/frame_read[2]$_SDFFE_PN0P_/QN to u_egress/skid_data[3]$_DFFE_PP_/D;
         12 of 16408 endpoints miss, by 0.03488 ns in all
   PASS  clocks       10 of 10 items passed, 1190 s
   PASS  rtl          7 of 7 items passed, 1207 s
         note: not a full proof: 28 of 26651 compare points rest on 20000
         random cycles (u_egress.checksum_delta[10], ... and 25 more)

The twelve endpoints are the output stage's skid and output data
registers, reached from the frame queue's read pointer through the queue
entry's read and a select net of 41 loads (a 150 ps wire on one of them).
The ``clocks`` check passes: the SRAM clock buffers took the leaf of run
R24 off the beat delay SRAM, and no clock pin exceeds 60 ps at TT. The
``rtl`` check passes too, with every register paired and 28 of 26,651
compare points left to its random runs, so its pending row (a tool row
in run R24) was removed. A run of the same check on run R25's placed
netlist had shown the ``ctx_pn`` difference gone first.

.. table:: Frame partition sign-off, runs R24 and R26

   ============================ ================ ================
   Figure                       R24              R26
   ============================ ================ ================
   Setup, SS, func              -14.6 ps, 14     -6.9 ps, 12
   Hold, FF                     +3.1 ps          +3.6 ps
   Setup, SS, shift             +2.09 ns         +2.10 ns
   Clock slew, TT               72.1 ps (fail)   pass
   Port register skew, SS       27.0 ps          32.0 ps
   IR drop                      0.53%            0.59%
   Cells, synthesis / placed    48,999 / 58,229  47,437 / 56,363
   Die                          95.04 x 171.72   94.176 x 171.72
   Power                        41.2 mW          41.0 mW
   ============================ ================ ================

The lane (layout of run R23) was signed off again on the R26 RTL, since
its bench reads the frame partition's RTL through the top's testbench:
SIGNOFF PASS, setup +2.1 ps, hold +2.3 ps.

4 Top level
===========

The top was laid out again on run R26's frame partition views (94.176 um
wide against 95.04 um) and the lane's views of run R23, at eight threads.

.. table:: Run R26, top level

   ================== ============ ============ ===================================
   Stage              Setup (ps)   Hold (ps)    Note
   ================== ============ ============ ===================================
   Placement          +18.3        n/a          15 tie cells moved beside their pins
   Tree               -14.5        -51.3        before repair
   Tree, repaired     +24.4        +12.8        2,421 hold buffers
   Global route       -76.6        -25.4        before repair, no overflow
   Global route       +2.6         +15.0        after repair, 158 hold buffers
   Routed, extracted  +19.7        -1.6
   ECO, estimate      +19.7        +15.0        15 channel repeaters, no port
                                                register moved, 85 hold buffers
   ECO, extracted     +1.3         +14.0
   ================== ============ ============ ===================================

On placement parasitics the tree stage put the partitions' registers at
515.7 to 530.4 ps against the top's mean of 523.4 ps, with no delay buffer
in front of the top's tree. The port skew step found only the two reset
synchronizer flops beside the clock port outside 30 ps of the mean
(+42.1 ps, which sign-off's port skew leaves out with the reset ports).
As in run R24, the stage printed a worst slack of -4,869.5 ps right after
that step, which its next estimate did not repeat (+19.7 ps).

The top's sign-off run ended SIGNOFF OPEN with 28 checks passed and only
``levels`` open, which found the frame partition's run OPEN: setup
+9.5 ps at SS, hold +14.0 ps at FF, shift setup +433.9 ps, port register
skew 25.6 ps at SS against 42.7 ps, IR drop 1.10%, DRC and LVS clean,
coverage 98.9% of lines and 99.6% of branches, mutants 28 of 30 and 18 of
20, 11,159 placed cells, 102.5 mW.

5 Flat timing and the project's checks
======================================

``scripts/flat_timing.sh`` on the routed netlists of run R26 (the top and
the frame partition) and of run R23 (the lane):

.. table:: Run R26, flat timing (ps)

   ====== ====== ========= ========== ======== ================================
   Corner Mode   Setup WNS Setup TNS  Hold WNS Result
   ====== ====== ========= ========== ======== ================================
   slow   func   -36.7     -196.9     18.0     fail, negative setup slack
   slow   shift  433.9     0.0        18.0     pass
   fast   func   112.8     0.0        2.3      pass
   fast   shift  598.3     0.0        2.3      pass
   ====== ====== ========= ========== ======== ================================

The frame input's ready decision now meets setup flat. The miss moved to
the valid input into the ICV insertion flag (``s_axis_tvalid`` into
``u_frame/u_ingress/icv_due``, -36.7 ps), which the frame partition's own
sign-off passes (it had +9.8 ps there after the first ECO round). The means of the levels' registers at
SS are closer than in run R24 (top 441.3 ps, frame partition 450.7 ps,
lanes 465.4 to 482.7 ps, 465.6 ps over all, against 449.5, 487.9 and
483.6 to 503.0 ps), but the budget's reference is a lane register whose
late arrival is 498.3 ps, while the capture register's early arrival is
426.5 ps. Inside the frame partition alone the reference and the capture
register share more of one tree, so the 5% derates cost less there.

The scan flush passes on every chain of every level (lane 2 x 2,258,
frame partition 2 x 2,023 and 2 x 2,024, top 16 chains), the four-state
reset simulation on the R26 RTL sees no unknown value in 9,886 core
cycles, and the routed-netlist workload gives 1000 permille, no extra
stall and 31 cycles of worst beat latency. SLVT is 2.58% in the frame
partition and 0.65% over all levels; the frame partition starts at
51.76% and ends at 59.9%; the top's channels are 8.016 to 11.08 um; the
summed IR drop is 1.634% on VDD and 1.641% on VSS.

6 Decisions
===========

The frame partition's remaining misses are in its output stage, from the
frame queue's read pointer into the skid and output data registers; the
next run registers that read, as this run did for the message order's
head. The useful skew step is to name its buffers by ECO round, so that
a third round can run. Flat timing needs the frame inputs' paths to leave
room for the derate between a lane's tree and the frame partition's: the
frame partition's budget for them is to count that in, or the lanes'
clock pins are to come earlier.
