======================================================================
Run R24: Frame Partition One-Hot Selects and Named Registers, Top Again
======================================================================

1 Changes
=========

The frame partition's RTL changed in three places (Specification,
section 2):

* the record's attribute is read through an and-or selected by two
  one-hot registers loaded with ``look_sa`` (``look_sa_low`` picks one
  entry in each group of 16, ``look_sa_high`` one group). In run R22 each
  bit of the binary select drove 768 multiplexers through four buffers, and
  that path missed setup by 22.1 ps after two ECO rounds;
* the output stage selects the head and next ciphertext blocks with
  one-hot copies of the head and next slot numbers, a copy for each half
  of the 128-bit block (``g_hot_copy``). In run R22 each bit of the binary
  copy reached its 52 loads through seven buffers (-12.9 ps after two
  rounds). New assertions compare both selects with the binary ones;
* the register arrays (the attribute table, the message and ciphertext
  orders, the output prefetch and frame queues, the input queue and the
  inserter's history) are packed arrays. Synthesis had taken the unpacked
  ones for memories, which moved or merged their read registers under new
  names, and the sign-off ``rtl`` check found 101 RTL and 117 netlist
  registers without a partner.

The frame partition's shift-mode constraints give the broadcast inputs the
20 ps minimum input delay of the functional mode, since the top's
broadcast registers drive them in both modes (``bc_in_valid`` missed hold
by 1.1 ps at 0 ps in run R22).

The top's flow changed in two places: port buffers are BUFx6f
(``PORT_BUFFER``), where a BUFx2 at the frame input drove 25 fF of wire to
the frame partition with 168 ps of slew in run R23, and the ECO stage
moves port registers that lie more than 30 ps from the mean clock arrival
to a nearby leaf net behind the same clock gate (``port_skew.tcl``).

The flat timing script leaves ``scan_en`` free in its shift sessions,
since OpenSTA passes no rising edge through a clock gate whose test enable
is held high, and prints the mean clock arrival of each level's registers.

2 Frame partition
=================

The frame partition was built from synthesis at eight threads (build
folder ``mse_frame``; run R22's layout kept as ``mse_frame_r22``).
Synthesis gave 7,566.9 um2 of cells against 7,736 um2 in run R22. The
``rtl`` check on the synthesized netlist (a database written from it)
matched every register: 8,037 of 8,065 next states proved and the other 28
left to the random runs, where run R22's final netlist had left 101 RTL and
117 netlist registers without a partner. Its random runs then reported the
64 bits of ``ctx_pn`` and two more outputs different in their first cycle
(section 4).

.. table:: Run R24, frame partition

   ================== ============ ============ ===================================
   Stage              Setup (ps)   Hold (ps)    Note
   ================== ============ ============ ===================================
   Placement          +20.9        n/a          2,642 long-wire and slew buffers
   Tree               -17.5        -54.1        before repair
   Tree, repaired     -3.5         +3.1         816 hold buffers
   Global route       -35.2        -9.6         before repair, no overflow
   Global route       -46.0        +3.1         after repair, TNS -6.42 ns,
                                                239 hold buffers
   Routed, extracted  -71.4        -2.1         TNS -10.23 ns
   ECO 1, estimate    -15.5        +4.0         632 cells resized (535 VT),
                                                22 slew buffers, 117 hold buffers
   ECO 1, extracted   -28.4        +3.1         TNS -215.6 ps
   ================== ============ ============ ===================================

Against run R22, the tree needed 816 hold buffers instead of 1,969, and
the routed slack before the ECO was -71.4 ps (TNS -10.2 ns) instead of
-84.0 ps (TNS -15.1 ns). On the routed parasitics the misses were, by
group: the register port's SA (``cfg_sa_held``) through the other 256-way
attribute multiplexer into ``cfg_ack``, ``cfg_rdata`` and
``cfg_sa_valid`` (-71.4 ps), the message order's read pointer
(``order_read``) into both chain edges' message registers (-65.5 ps), the
frame input's class into the PN table's write data (-56.8 ps), the record
attribute (-44.2 ps) and the input queue's head entry into the message and
slot registers (-42.0 ps). After the first round only the message order's
read pointer into the message registers (-28.4 ps, 14 endpoints) and the
head entry into the order count (-12.5 ps) were left. On the worst of them
the launch register's clock came at 286.3 ps and the capture register's
at 240.1 ps.

The second round put nine groups of the message registers behind delay
buffers (``useful_skew.tcl``), which took the estimate from -28.4 to
-12.5 ps, and its sizing and hold repair found nothing more; routed and
extracted it came to -14.6 ps (TNS -66.3 ps in the flow's extraction).

3 Frame partition sign-off
==========================

The first sign-off run of the routed partition passed 23 checks. It
failed ``electrical``, only because the pending row of run R22's slew
misses had nothing left under it (the lookup's select nets now stay
under the limit), and ``clocks``: four clock pins of the output stage's
frame queue (``u_egress/frame_entry[73]`` and three more, on one leaf
net) reach 72.1 ps of slew at TT against 60 ps. That leaf
(``clknet_leaf_613_clk``) drives 13 flops and both clock pins of the beat
delay SRAM, 20 um from them, which the flow joins to the nearest leaf
after the tree; at SS its pins see 79.5 to 98.5 ps. It left ``slack`` open
(setup -14.6 ps at SS in ``func`` on 14 of 16,343 endpoints, TNS
-70.0 ps: the head entry into the order count, -14.6 ps, and the order
read pointer into the message registers, -6.2 ps) and ``rtl`` open. Hold
is met in both modes at every corner (+3.1 ps at FF), including the
broadcast input that missed in ``shift`` in run R22.

The ``rtl`` check now pairs every register of the final netlist with one
of the RTL. Its random runs report the 64 bits of ``ctx_pn`` different in
the first cycle of each run. The check's reading of the RTL (its Yosys
script, run again here) merges the ``ctx_pn`` output register, a kept copy
in ``u_lookup/u_ctx_pn``, with ``look_pn``, which loads the same value
under the same condition, so the RTL side has one register where the
netlist has two; the two netlist copies then start each random run from
different states until the first load. That item is listed as a tool
limitation (pending row ``mse_frame:rtl``); the bench's gate-level runs
on the final netlist pass.

Figures of the sign-off run: 48,999 synthesized cells, 58,229 placed
cells (7,808.9 um2), 60.4% of the core, IR drop 0.53%, port register
skew 27.0 ps, clock latency 262.9 ps at SS, coverage 100% of lines and
99.8% of branches, mutants 28 of 30 and 17 of 20, 41.2 mW.

4 Top level
===========

The top was laid out again on the frame partition's new views (95.04 um
wide against 97.2 um) and the lane's views of run R23, at eight threads.
The partitions moved with the narrower frame partition (Floorplan and
Clocking Notes, section 4), and the channels stay 8.016 to 8.208 um wide.

.. table:: Run R24, top level

   ================== ============ ============ ===================================
   Stage              Setup (ps)   Hold (ps)    Note
   ================== ============ ============ ===================================
   Placement          +17.4        n/a          80 input and 89 output BUFx6f
   Tree               -10.8        -68.3        before repair
   Tree, repaired     +14.9        +9.1         2,140 hold buffers
   Global route       -91.2        -13.3        before repair, no overflow
   Global route       +1.1         +14.9        after repair, 141 hold buffers
   Routed, extracted  -8.5         -7.9         router 0 violations
   ECO, estimate      +11.2        +15.0        22 channel repeaters, 2 port
                                                registers moved, 105 hold buffers
   ECO, extracted     +7.1         +12.7        router 0 violations
   ================== ============ ============ ===================================

The first ECO run moved the two late port registers
(``u_context.lookup_pn[45]`` and ``[42]``, 42.1 and 43.9 ps after the
mean) onto a trunk net of the tree, which also clocked one flop and fed
nine leaf buffers across the band. Its sign-off ``clocks`` check then
passed port register skew (25.3 ps) but found 87.3 ps of clock slew at TT
on that net's three flops. The stage now takes leaf nets only, and
accepts a leaf that clocks the register within 36 ps of the mean: the
second ECO run, from the same routed database, moved both registers to a
leaf 32.0 and 31.1 ps after the mean. Its new step for flops on trunk
nets (``CLOCK_TRUNK_SLEW``) found none over 60 ps at SS on that database.
Right after the moves the stage printed a worst slack of -4,913.6 ps,
which its own next estimate did not repeat (+11.2 ps after repair); the
cause was not looked into.

The top's sign-off run ended SIGNOFF OPEN with 28 checks passed and only
``levels`` open: setup +11.4 ps at SS, hold +12.7 ps at FF, shift setup
+424.3 ps, port register skew 40.2 ps at SS against 42.7 ps
(``u_context.lookup_pn[42]``, which the stage's own estimate had put
31.1 ps after the mean), clock slew 50.5 ps at TT, IR drop 1.09%, DRC
and LVS clean, coverage 98.9% of lines and 99.6% of branches, mutants 29
of 30 and 18 of 20, 10,927 placed cells, 102.8 mW. ``levels`` found the
frame partition OPEN, and the lane's sign-off of run R23 older than the
frame partition's RTL changes, since the lane's bench runs through the
top's testbench, which reads them. The lane was then signed off again on
the same layout.

5 Flat timing and the project's checks
======================================

``scripts/flat_timing.sh`` on the routed netlists of this run (the top and
the frame partition) and of run R23 (the lane):

.. table:: Run R24, flat timing (ps)

   ====== ====== ========= ========== ======== ================================
   Corner Mode   Setup WNS Setup TNS  Hold WNS Result
   ====== ====== ========= ========== ======== ================================
   slow   func   -39.2     -233.9     15.7     fail, negative setup slack
   slow   shift  424.3     0.0        15.7     pass
   fast   func   113.2     0.0        2.3      pass
   fast   shift  591.3     0.0        2.3      pass
   ====== ====== ========= ========== ======== ================================

The miss is the frame input into the frame partition's ready register
(``s_axis_tkeep[1]`` into ``u_ingress/u_ready_port``). The sessions now
print the mean clock arrival of each level's registers at SS: the top's
449.5 ps, the frame partition's 487.9 ps, the lanes' 483.6 to 503.0 ps,
489.4 ps over all. The top's SDC counts the frame input's budget from the
register nearest that mean, a lane register 40 ps later than the one the
top's own sign-off uses, which accounts for the miss. The same script on
run R23's netlists gave the same means within 1.3 ps for the top and the
lanes (the frame partition's 463.7 ps).

The scan flush passes on every chain of every level (lane 2 x 2,258, frame
partition 3 x 2,015 and 1 x 2,016, top 16 chains), the four-state reset
simulation on the R24 RTL sees no unknown value in 9,886 core cycles
(after a Yosys step that maps the packed arrays' bit-wise multiplexers,
which Icarus does not read), and the routed-netlist workload gives 1000
permille, no extra stall and 31 cycles of worst beat latency. SLVT is
3.67% in the frame partition and 0.95% over all levels; the frame
partition starts at 51.99% and ends at 60.0%; the top's channels are
8.016 to 11.08 um.

6 Decisions
===========

The frame partition's last misses are register to register paths that
its ECO rounds no longer move; the next run changes their RTL (the order
read pointer's slot and the head entry's count update). Its clock slew
miss sits on the leaf net that also clocks the beat delay SRAM, and the
partitions' SRAMs are to get a clock buffer of their own, as the top's
have. The top keeps the
port register moves. The partitions' clock pins are to be balanced
again on routed parasitics against each partition's mean register
arrival, so that the flat timing and the top's own sign-off read the
port budgets from the same clock.
