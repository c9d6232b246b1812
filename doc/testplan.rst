==================
MSE-TX Test Plan
==================

1 Testbench
===========

The top-level testbench ``mse_tx_tb`` checks ``mse_tx`` through its ports
alone. It was written from the MSE-TX Interface Datasheet and the standards,
without reference to the RTL. The design stands once as ``dut``, with the
scan inputs held at 0. The core clock period comes from the ``+period_ns``
argument (0.853333 ns in every run). The management clock runs at 10 ns,
offset from the core clock, unless ``+mgmt_ns`` gives another period. The
``collisions`` run uses 4.3 ns, just over five core cycles, which is the
fastest management clock that the register crossing allows.

The testbench is made of the files below.

.. table:: Testbench files

   ========================== ================================================
   File                       Content
   ========================== ================================================
   tb/mse_tb_gcm_pkg.sv       AES-256 (FIPS-197), GF(2^128) multiplication and
                              GCM (NIST SP 800-38D) with a 96-bit IV
   tb/mse_tb_model_pkg.sv     Frame classification, SA rules, SecTAG, outer
                              rewrites, length mismatch, the register map and
                              the frame builders
   tb/mse_tx_tb.sv            Clocks, resets, drivers, monitors, scoreboard
                              and the runs
   ========================== ================================================

1.1 Reference model
-------------------

The model computes every output frame from the input frame and its own copy
of the SA tables, which it keeps from the register writes that the testbench
makes. It forms the IV as salt xor (SSCI || PN), the AAD as the inner
addresses and the SecTAG, and the ICV with the subkey H written for the SA.
It also applies the IPv4 checksum update of RFC 1624, the 16-bit wrap of the
outer lengths and the rules of a length mismatch.

At time 0 of every run the model is checked against Test Case 16 of McGrew
and Viega, "The Galois/Counter Mode of Operation (GCM)" (AES-256, 96-bit IV,
20 bytes of AAD, 60 bytes of plaintext), and the run fails if the hash
subkey, the ciphertext or the tag differs. During development the model was
also compared with the AESGCM class of the Python ``cryptography`` package on
200 random GCM cases and 300 random encrypted frames, with no difference.

1.2 Drivers and monitors
------------------------

The source sends frames on ``s_axis_`` with the SA index in ``tuser`` on
every beat, random bytes behind ``tkeep`` and random values on every input
while ``tvalid`` is low. Frames may instead carry random ``tuser`` values
after their first beat, since the SA index is read on the first beat alone.
It can insert gaps after any beat, hold a frame after a given beat and pause
for a given number of cycles. It follows the obligation of section 2.3 of
the datasheet: it is reset with the core, drops the rest of its frame and
resumes at the first beat of a frame.

The sink stands for the MAC. It drives ``m_axis_tready`` high, or at random
with single-cycle drops, stretches of 20 to 150 cycles, drops while the last
20 bytes of a frame (the ICV) are due and drops between frames. It is reset
with the core and then holds ``m_axis_tready`` low.

The register master runs the four-phase handshake 1 ns after each
``mgmt_clk`` edge and raises the next request as soon as it sees ``reg_ack``
low. It abandons a transfer when ``mgmt_rst_n`` is asserted, as a master in
the same reset domain would. A request queued while a reset is asserted goes
out at the moment the reset ends. In the ``collisions`` run the master also
keeps ``reg_req`` high for up to three cycles after it sees ``reg_ack``, and
withdraws some requests a given number of cycles after raising them. A
withdrawn request is followed by one cycle with ``reg_req`` low, the least
that datasheet section 5.1 allows.

2 Runs
======

Each run is selected by ``+test`` and, where given, ``+seed``. The runs and
the design review findings that they cover are listed below.

.. list-table:: Runs
   :header-rows: 1
   :widths: 22 60 18

   * - Arguments
     - What is checked
     - Covers
   * - ``+test=workload``
     - Three SAs (both SecTAG sizes), then about 7,000 input beats of
       back-to-back VXLAN frames over IPv4 and IPv6 from 64 to 1518 bytes
       with a few passed-through frames, no input gaps and
       ``m_axis_tready`` held high. Every output beat must depart D + j
       cycles after its frame's first beat was accepted. Prints the figures
       of section 4.
     - DR-2
   * - ``+test=flow +seed=1``
     - Random input gaps of 1 to 9 cycles after any beat, and random
       back-pressure of every kind described in section 1.2, including a
       burst with the MAC stopped for long stretches. Last, a 416-byte
       passed-through frame is sent with the MAC stopped. Because the output
       queue holds 64 beats, at least 60 of its beats must be accepted
       before ``s_axis_tready`` stays low.
     - DR-1
   * - ``+test=lengths``
     - Secure data lengths 33 to 144 (n = 3 to 9 and every last-block length
       from 1 to 16 bytes) on both SecTAG sizes, with five outer header
       shapes, then frames of 2,100 and 3,001 secure bytes (more than 128
       blocks), one on each SecTAG size, each followed by a short frame,
       and a passed-through frame of 65,601 beats, longer than the 16-bit
       beat count. Every beat latency must stay within 32 cycles and every
       output beat must depart on the schedule of the workload.
     - DR-2, DR-3
   * - ``+test=mismatch``
     - Short and long length mismatches at block boundaries, by one byte and
       at random, and frames whose UDP length is near 2^16, each mostly
       followed by a normal frame. Then, with ``m_axis_tready`` high, frames
       of 300 to 700 secure bytes cut after 8 to 23 blocks, at a block end or
       inside a block, each followed at once by a frame of 33 to 70 secure
       bytes and a 64-byte frame on the other SA. Last, frames of 900 to
       1,400 secure bytes cut after 40 to 51 blocks, with the MAC stopped for
       30 to 200 cycles while they enter. Checks the error flag, the output
       of datasheet section 4.7, the next frames and that nothing hangs.
     - DR-3
   * - ``+test=mixed +seed=2``
     - Non-VXLAN frames of nine kinds on valid SAs, malformed VXLAN frames,
       VXLAN frames on an invalid and an unwritten SA, an SA that reaches the
       last packet number, wrong received IPv4 checksums and runs of
       one-beat frames. Then 24 groups in which a frame on an invalid or
       unwritten SA, and in every third group also a malformed frame, is
       placed between two encrypted frames on SAs of both SecTAG sizes. The
       PN of every SA and the counters are read at the end. Last, frames cut
       before U + 8 at every length from one byte to U + 7, in five header
       shapes, as VXLAN frames, IPv4 first fragments and frames with a UDP
       length below 30, on valid and invalid SAs. Each stands between two
       other frames, mostly encrypted on the same SA, else discarded,
       malformed, passed-through or one-beat frames, and these frames carry
       random ``tuser`` values after the first beat. First 777 cut frames
       go back to back with ``m_axis_tready`` high, and the counters are
       read after each shape and condition. Then 969 more, in shapes drawn
       at random, meet random gaps, pauses inside the headers and
       back-pressure. Each must leave unchanged, be counted once as
       BYPASSED and take no packet number.
     - DR-4
   * - ``+test=vectors``
     - The SAs and frames of ``tests/cases/frames.txt``, in order. Each
       output is checked against the file's expected bytes, and the model's
       own result for each frame must agree with the file.
     - cross-check
   * - ``+test=registers``
     - Every register of the map, the rules of datasheet section 5.3, and
       register writes that meet frames on one SA: VALID cleared and set
       again between a frame's first beat and its classification, a 64-byte
       frame followed at once by another on the same SA, a source that
       pauses 30 cycles after the first beat, and IPv4 with IHL 15 behind a
       VLAN tag. Last, ATTR of all 256 SAs is written with its own value
       and read back, and after a core reset every row must read 0.
     - DR-4, DR-5
   * - ``+test=collisions +seed=6 +mgmt_ns=4.3``
     - Register accesses placed in every core cycle of a transfer around
       the first beat of a 64 to 110-byte frame on SA 3C. First, VALID of
       each SA that differs from 3C in one bit is toggled, and every frame
       must still be encrypted. Next, ATTR of the invalid SA 96 is
       rewritten with new AN, SC, ES and SCB bits and VALID left at 0
       around a frame on that SA, with IPv4 frames of one shape so that the
       write reaches every cycle before the frame's decision. Every frame
       must be discarded, and the lookup's assertions that the record's
       attribute equals the table's at a decision, and that the one-hot
       SA select reads the attribute of the record's SA while the record
       is busy, must hold. Then each of
       seven table accesses is swept
       in the same way: PN and SCI reads of an idle SA, PN, SCI and salt
       rows written for an invalid SA, and key and subkey rows written for
       an SA that carries no frames. The reads must return the idle SA's
       values, each PN or SCI row written must read back at once, and
       frames on the written SA, once it is made valid, must use its new
       rows. Last, with traffic running, 48 requests are withdrawn after 1
       to 8 management cycles. A withdrawn request must get no
       ``reg_ack``, and the next request must get its own data.
     - DR-5, DR-11, DR-19
   * - ``+test=core_reset +seed=3``
     - ``rst_n`` alone for 16 cycles in mid-traffic, four times, with a frame
       and a register access offered in the first cycle after it. Then
       ``rst_n`` in each core cycle of a register write and of a register
       read. Frames after every reset are checked byte for byte.
     - DR-5, DR-6
   * - ``+test=mgmt_reset +seed=4``
     - ``mgmt_rst_n`` alone for 4 cycles, at a random phase, in each cycle of
       a register write and of a read, with traffic running, and an access
       in the first cycle after each reset.
     - DR-5
   * - ``+test=both_reset +seed=5``
     - First, both resets with ``scan_mode`` high, which takes the reset
       pins past their synchronizers, and low again before the resets end.
       Then both resets at their minimum lengths after random traffic and
       register activity, together once and then overlapping at random
       offsets, followed by normal operation.
     - DR-5, DR-6

3 Checks in Every Run
=====================

The checks below run in every run, and the first one that fails ends the run
with a line ``BENCH FAIL`` and the reason, followed by ``$error``. A run that
passes ends with the line ``BENCH PASS``.

.. table:: Common checks

   ======================== ===================================================
   Check                    Rule
   ======================== ===================================================
   Output frames            Every output frame is compared in order with the
                            model, byte for byte, with ``tkeep``, ``tlast``
                            and ``tuser`` on every beat. An output beat with no
                            frame expected fails, so a discarded frame that
                            leaves anything is caught.
   Output stability         A beat offered on ``m_axis_`` stays, unchanged,
                            until it is taken.
   Order of bytes           No output byte departs before the input byte that
                            it carries was accepted.
   Register handshake       ``reg_ack`` rises only after a cycle with
                            ``reg_req`` high, once per request, and does not
                            fall while ``reg_req`` is high.
   Register contents        Reads are compared with the model, including the
                            counters and the PN of every SA in use at the end
                            of a run.
   Reset outputs            ``s_axis_tready`` and ``m_axis_tvalid`` are low
                            from the seventh core edge of a core reset, and
                            ``reg_ack`` is low from the fifth management edge
                            of a management reset until three edges after it.
   Progress                 A run fails when frames are pending and no beat is
                            accepted or sent for 20,000 cycles, when a request
                            waits 2,000 management cycles for ``reg_ack``, or
                            when the run passes 300 us.
   Input stalls             With no input gaps and no back-pressure,
                            ``s_axis_tready`` is low only where datasheet
                            section 3.2 allows it, and low for every SecTAG
                            and ICV cycle (section 3.1 below).
   ======================== ===================================================

Some outcomes of a reset depend on where it falls, and the testbench accepts
exactly the outcomes that the datasheet allows. After a core reset the PN of
an SA may or may not include the frames that were in flight, so it is read
back and must lie between the PN before those frames and the PN after them.
A staging write cut by a management reset must read back as its own data or
as the value before it. The staging register is not cleared by either reset,
so a staging write that meets a core reset must always read back with its
own data.

3.1 Input stalls
----------------

The input stall check is armed when the engine holds no frame, the source
has no random gaps set and the sink holds ``m_axis_tready`` high. It is
dropped at the first gap inside a frame and at the first beat held on
``m_axis_``, and armed again at the next empty engine. An input that is idle
because no frame is queued does not drop it, since that only drains the
engine. While the check is armed, every cycle with ``s_axis_tvalid`` high and
``s_axis_tready`` low must be one of the following.

- One of the 2 or 4 SecTAG cycles of an encrypted frame, at the beat that
  holds byte U + 28 (the insertion point) or at one of the four beats after
  it, which may belong to the next frame.
- One of the 4 ICV cycles of an encrypted frame without a length mismatch,
  at the first beat of the next frame.
- A decision stall, at the beat that holds the insertion point of a VXLAN
  frame or at the first beat of the frame after it.

Every SecTAG cycle must have been taken when the fourth beat after the
insertion point is accepted. Every ICV cycle must have been taken when the
next frame's first beat is accepted, if that beat was offered at once. A
frame that follows a length mismatch is exempt from both rules, and its
SecTAG and ICV cycles may fall up to four beats into the frame after it.

Datasheet section 3.2 allows the decision stall at the insertion point of
the VXLAN frame or at the first beat of the next frame while that frame's
broadcast is still held, and the check accepts it in both places.

Each run prints the cycles in which the check was armed, listed below for
the bench check's runs.

.. table:: Cycles judged by the input stall check

   ====================================== ============ ============
   Run                                    Armed cycles Stall cycles
   ====================================== ============ ============
   ``+test=workload``                     7,421        346
   ``+test=flow +seed=1``                 0            0
   ``+test=lengths``                      77,984       1,600
   ``+test=mismatch``                     3,455        300
   ``+test=mixed +seed=2``                25,520       2,734
   ``+test=vectors``                      2,928        257
   ``+test=registers``                    236          38
   ``+test=collisions +seed=6``           17,538       1,121
   ``+test=core_reset +seed=3``           577          72
   ``+test=mgmt_reset +seed=4``           0            0
   ``+test=both_reset +seed=5``           2,219        218
   ====================================== ============ ============

4 Figures
=========

The workload run prints the figures below. The window runs from the first to
the last departure of the workload frames, and the last workload frame is a
passed-through frame so that every ICV stall falls inside it.

.. table:: Figures of the workload run

   ========================== ================================================
   Figure                     Measurement
   ========================== ================================================
   throughput_permille        Output beats per 1,000 cycles over the window
   extra_stall_cycles         Cycles with ``s_axis_tvalid`` high and
                              ``s_axis_tready`` low, less the 2 or 4 SecTAG
                              cycles and 4 ICV cycles of each encrypted frame
   latency_max_cycles         Largest input beat latency, from acceptance to
                              the departure of the last output beat that
                              carries one of the beat's bytes
   workload_start_ns          Start of the traffic, for the power window
   workload_end_ns            End of the traffic, for the power window
   ========================== ================================================

The run fails when an output beat leaves off the D + j schedule of datasheet
section 3.3, when extra_stall_cycles is not 0, when latency_max_cycles
exceeds 32, or when throughput_permille is below 990. These checks are judged
after the figures are printed, so a failing design still leaves its figures
in the log.

5 Coverage and Mutants
======================

Line and branch coverage and mutant detection are measured by the sign-off
command over every run of the testbench on the RTL, with
``signoff run signoff/LEVEL.toml --only coverage`` and
``signoff run signoff/LEVEL.toml --only mutants`` for each level. The bench
check, ``--only lock,design,bench``, reports the simulation time of all runs
together as ``rtl_simulation_s``, against a limit of 40 s. In run R50 it
was 36.2 s at the top level and 37.7 s at the frame partition, measured
beside two layouts and another function check, with more threads than the
machine's 15 cores. The margin is small on a loaded machine. The figures measured are
listed below. The bars are 90% of lines and of branches, 26 of 30 mutants
drawn over all modules and 14 of 20 drawn in control logic. They come from
the function checks of run R50 on commit c5dc65b (RTL of commit 695dda5),
one run at each level, beside the layouts of run R50.

.. table:: Coverage and mutants

   ========= ================= ================= ============ ============
   Level     Lines             Branches          Mutants, all Control
   ========= ================= ================= ============ ============
   mse_lane  95.9%             98.7%             26 of 30     17 of 20
   mse_frame 99.6%             98.9%             29 of 30     18 of 20
   mse_tx    98.5%             98.9%             29 of 30     19 of 20
   ========= ================= ================= ============ ============

No code is excluded from coverage. The branches that no run reaches are the
second entries of a lane's GHASH input queue and of its keystream commit
queue, which section 6 explains, and a full message queue in the frame
partition. That queue holds 16 messages, and filling it would take eight
messages that hold return slots and eight END messages of two frames, all
behind one block that waits for keystream. Two more cases of the frame
partition are not reached. The first is the INFO of an encrypted frame
that holds a context slot and has left the inserter ahead of its decision.
Since the commit without a slot, no such frame exists: an end ahead of the
SecTAG that the lookup sees before the decision makes the frame bare, and a
frame decided before its end leaves decided. A probe with the held
broadcast cases of ``short_stop`` (run R48) showed every cut frame decided
bare one cycle after classification, the ingress being up to four beats
ahead, and no broadcast held. The mutant check proves the inserter's END
wait for such a frame stuck at 1 equivalent to the design (runs R49 and
R50). The second is a lookup request that arrives
while the lookup record is still busy, for which no run was found. Both
are listed weaknesses of the testbench.

The mutants that survive are listed below with the reason that no run
catches them, where it is known.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 12 10 78

   * - Level
     - Draw
     - Mutant
   * - mse_frame
     - all
     - Bit 1 of the index two entries ahead in the return buffer's
       ciphertext order stuck at 0 (every ciphertext block starts two bytes
       into an output beat, so that slot is never needed)
   * - mse_frame
     - control
     - Bit 0 of one keystream credit count (entry 6 of the slot and lane
       array) stuck at 1; block count of the lookup loaded at every
       classification (a frame that is not VXLAN clears the lookup first)
   * - mse_lane
     - all
     - Test enable of the AES datapath clock gate inverted (the gate is
       then open in every cycle, and the extra edges come only while no
       start is possible, so the registers that they load are loaded again
       at the next start); reset of the block decode registers lost (their
       inputs come from registers that the same reset clears); pending
       broadcast tag compare inverted, and the waiting entry's valid
       inverted in the current tag and limit load at a head drop (each
       needs an INFO that meets a held broadcast or a head drop, section 7)
   * - mse_lane
     - control
     - Own result kind always taken; second commit queue entry's tag stuck
       at 0 and its load lost (the entry is never used, section 7)
   * - mse_tx
     - all
     - Write clock of the beat delay line inverted (every beat is read at
       least one cycle after its write)
   * - mse_tx
     - control
     - A lane's HALT never taken for its current frame, so that the lane
       keeps making the frame's blocks past the HALT's position until its
       END (no run shows a difference at the ports)

Apart from the reasons given, no run catches these mutants. Each is a
listed weakness of the testbench.

6 Sign-off Simulations
======================

Three simulations in ``sim/`` cover what the sign-off command does not: the
scan chains in the shift mode, unknown values after reset, and the sustained
workload on the routed netlists. Each is a target of ``sim/Makefile``, writes
its outputs under ``build/sim`` and fails on a missing netlist, a tool error,
a time-out or a missing result line. Cells are simulated from their Liberty
functions (typical corner, every Vt), which Yosys turns into Verilog models at
run time. The clock gates and the physical-only cells have no function in
the Liberty, so ``sim/asap7_missing_cells.sv`` models them. The SRAMs use
the kit's models, copied at run time with each write storing the written
word (the kit's fakeram ORs it into the old word), and the project's
register file model.

The netlists are the final ones by default. ``NETLIST=3_3_place`` selects
the placed netlists, and ``LANE_NETLIST``, ``FRAME_NETLIST`` and
``TOP_NETLIST`` name single files. The figures below were measured on the
placed, scan-stitched netlists with Verilator 5.046 and Icarus Verilog 13.0,
using two build threads.

6.1 Scan shift
--------------

``make -C sim scan`` runs the flush at each level in turn: ``mse_lane``,
``mse_frame`` and ``mse_tx`` with both partition netlists read alongside the
top. ``sim/scan_chains.py`` first traces every chain in the netlist, from
``scan_in[i]`` through the SI and QN pins of each scan flop and through any
buffers and inverters between them, to ``scan_out[i]``. A trace fails when a
net reaches no scan input (a cut), more than one (a short), another chain's
flop, or another chain's output, and when a scan flop is on no chain. It
writes the chain lengths and the inversion of each chain (every ASAP7 scan
flop is stitched through QN) into the testbench.

The testbench ``sim/scan_tb.sv`` holds ``scan_en`` and ``scan_mode`` at 1,
the resets inactive and every functional input unknown, and clocks both
clock inputs at the 5 ns shift period. Each chain receives its own 31-bit LFSR
sequence for 2L + 64 shifts, where L is the longest chain of the level, and
every bit at every ``scan_out`` after the first L(i) shifts is compared with
the bit shifted in L(i) cycles earlier, inverted where the chain inverts.
Different seeds keep a chain that arrives at the wrong output from matching.
One line per chain gives the level, the chain, its length and the result.

The flush gave the results below.

.. table:: Scan flush on the placed netlists

   ========= ====== ========== ===================== ========= ======
   Level     Chains Scan flops Length                Build     Result
   ========= ====== ========== ===================== ========= ======
   mse_lane  2      4,516      2,258 each            32 s      pass
   mse_frame 4      6,940      1,735 each            50 s      pass
   mse_tx    16     26,807     lanes 2,258, frame    121 s     pass
                               1,735, top 571, 571,
                               572, 89
   ========= ====== ========== ===================== ========= ======

On the final netlists of run R32 (the top), run R29 (the frame partition)
and run R23 (the lane) every chain passes; the frame partition's four
chains hold 2,024, 2,025, 2,025 and 2,025 flops (8,099 in all; 2,023 and
2,024 each, 8,094 in all, in run R26).

At the top, chains 0 to 11 run through the partitions and add no flop of the
top. The four flops that are not scan flops are the first stages of the
synchronizers. Each flush itself takes well under a second. An Icarus run of
the lane flush from an unknown start also passed but took 3.5 minutes, so the
target uses Verilator.

6.2 Four-state reset
--------------------

``make -C sim xprop`` simulates the RTL of the whole top, with both
partitions and the SRAM models, in Icarus. Icarus cannot elaborate some of
the RTL (variable indices into multi-dimensional arrays), so Yosys reads it
with ``read_slang --keep-hierarchy`` and writes it back as Verilog, keeping
the hierarchy and the names of every port. The converted registers have no
initial value, and the testbench fails unless the top's control outputs and
two data registers without reset are unknown before the resets act. The
conversion models multiplexers on an unknown select pessimistically, as the
gates would, rather than taking the else branch as RTL simulation does.
Assertions of the RTL survive the conversion, and any that fires fails the
target.

The testbench ``sim/xprop_tb.sv`` starts with every input unknown, then
asserts both resets together for their minimum lengths of MSE-TX Interface
Datasheet section 2.2 (16 ``clk`` cycles and 4 ``mgmt_clk`` cycles) and
releases them. After 300 idle cycles it writes two SAs (8- and 16-byte
SecTAG) through the register port and sends encrypted, passed-through,
discarded and one-beat frames while ``m_axis_tready`` drops at random. It
then asserts ``rst_n`` alone in the middle of a frame, enables the SA again
and sends one more frame, and asserts ``mgmt_rst_n`` alone during a register
read. Data inputs are unknown whenever their valid or request is low.

From the release of each reset, the signals below are sampled at every
falling edge of their clock, and any unknown or high-impedance bit fails the
run.

.. table:: Signals held to known values

   =================== ============================================ ==================
   Where               Every cycle                                  While valid is high
   =================== ============================================ ==================
   mse_tx ports        s_axis_tready, m_axis_tvalid, reg_ack        m_axis_tlast,
                                                                    m_axis_tuser,
                                                                    m_axis_tkeep
   u_frame             s_axis_tready, m_axis_tvalid, ctx_valid,     ctx_tag, ctx_sa,
                       cfg_ack, bc_west_valid, bc_east_valid,       cfg_sa_valid,
                       blk_west_valid, blk_east_valid               bc and blk fields
   u_lane0 to u_lane3  bc_out_valid, blk_out_valid, ct_out_valid,   bc_out_tag,
                       ct_out_ks_valid, ct_out_ks_tag, ph_out_valid blk_out fields,
                                                                    ct_out_kind,
                                                                    ct_out_seq,
                                                                    ph_out_lane,
                                                                    ph_out_tag
   =================== ============================================ ==================

The blk fields are kind, tag, lane, last, power, bytes and seq. For an INFO
message only kind and tag are judged, because INFO carries only its tag and
block count. Its last and power fields are unknown on the first INFO after a
reset, since they are derived from the previous frame, and the lanes do not
use them. The frame output's ``tlast``, ``tuser`` and ``tkeep`` are unknown
while ``m_axis_tvalid`` is low, which AXI4-Stream allows.

The run gave the figures below in 5 seconds.

.. table:: Four-state run

   ======================================= ==========
   Figure                                  Value
   ======================================= ==========
   Core cycles sampled                     9,886
   Management cycles sampled               842
   Signals judged                          105
   Frames offered, frames out              8, 6
   Encrypted, bypassed, discarded          3, 2, 1
   Unknown values after reset              0
   ======================================= ==========

6.3 Workload on the netlists
----------------------------

``make -C sim latency`` builds the top-level testbench (``tb/*.sv``) with
Verilator on the netlists of ``mse_tx``, ``mse_frame`` and ``mse_lane``, with
no delays, as the sign-off gate simulation does. The testbench holds
``scan_en`` and ``scan_mode`` at 0. The run ``+test=workload`` starts from a
random state, and the target fails when the run does not end in ``BENCH
PASS``, when one of the three figures is missing, or when a figure breaks
the specification's limit: latency_max_cycles above 32, throughput_permille
below 1000 or extra_stall_cycles above 0. The binary is rebuilt only when
the netlists, the models, the testbench or the list of netlists change.

The placed netlists gave the figures below.

.. table:: Workload on the placed netlists

   =================== ===== =====
   Figure              Value Limit
   =================== ===== =====
   latency_max_cycles  31    32
   throughput_permille 1000  1000
   extra_stall_cycles  0     0
   =================== ===== =====

The build took 7.6 minutes and the run 2 seconds. On the final netlists of
run R32 (the top), run R29 (the frame partition) and run R23 (the lane)
the run gives the same three figures: 31 cycles, 1000 permille and no
extra stall.

6.4 Faults seen to fail
-----------------------

Each target was run once on a faulted copy, made under ``build/sim`` (for
the bench, a copy of the checkout run through ``signoff run --only bench``),
with the results below.

.. table:: Faulted inputs

   ======= ================================================= ==========================================
   Target  Fault                                             Result
   ======= ================================================= ==========================================
   scan    Lane netlist, SI of flop 1,000 of chain 1 tied    Trace fails: chain 1 cut after flop 1,000,
           low                                               1,258 scan flops on no chain
   scan    Lane netlist, SI nets of flop 500 of chain 0 and  Trace fails: chain 0 ends at scan_out[1],
           flop 700 of chain 1 exchanged                     chain 1 at scan_out[0]
   scan    Lane netlist, SE of flop 1,500 of chain 0 tied    Flush fails: chain 0 with 1,149 errors,
           low                                               chain 1 passes
   xprop   Frame partition RTL, reset of ``order_count``     ``blk_west_valid`` unknown from the fourth
           removed                                           cycle after reset, RTL assertions fire
   bench   Frame partition RTL, the message order's head     ``both_reset`` seed 5 fails: the head
           register forwarded from the push only with the    entry assertion fires ("head entry
           order empty (``order_count == 0``)                register differs from the order's head")
   bench   Frame partition RTL, the frame queue's head       ``flow`` seed 1, ``mixed`` seed 2 and
           register loaded from the entry after the read     ``both_reset`` seed 5 fail: the head
           pointer even with one decision queued (no         decision assertion fires ("frame decision
           forwarding of that cycle's write)                 head register differs from the queue's
                                                             head entry"); 11 of 14 items pass
   bench   Frame partition RTL, the prefetch head loaded     All eleven runs fail on output bytes
           at a departure from the behind entry at the       (``registers``: frame 0, byte 8 is 65,
           write pointer instead of the read pointer         expected 1d)
   xprop   Conversion with every register given an initial   Fails at once: the design does not start
           value of 0 (``setundef -init -zero``)             unknown
   latency ``final.v`` missing                               make stops on the missing netlist
   latency Latency limit lowered to 30                       Fails with latency_max_cycles 31
   bench   Frame ingress RTL, ``hold_armed`` stuck at 1 in   ``mixed`` seed 2 and ``vectors`` fail on
           ``frame_hold``, so that the next frame's first    the input stall check ("s_axis_tready low
           beat is held after every frame while a lookup is  at beat 1 of frame 404"). Without the
           held                                              check, all eleven runs pass
   bench   Frame ingress RTL, ICV stall loaded with 3        8 of the 11 runs fail on the input stall
           cycles instead of 4 (``stall_value``)             check ("accepted with 1 of 4 ICV stall
                                                             cycles of frame 0 not taken"). ``flow``,
                                                             ``mismatch`` and ``mgmt_reset`` pass
   bench   Lane RTL, a broadcast that meets a busy lane or   ``frame_path`` fails in its
           an END is not held (``speculative_restart``       ``mismatch_follow`` part, 8 of 12 streams
           stuck at 1 in the pending broadcast's update)     2 to 5 cycles behind D + j ("frame 892
                                                             (vxlan ipv4 ihl 5 secure 2, sa 36, 64
                                                             bytes) output beat 20 left 50 cycles
                                                             after the first beat was accepted,
                                                             expected 47"). The other eleven runs pass
   bench   Lane RTL of commit f527886, whose HALT cancels    ``halt_row`` fails with 288 misses: 72 of
           a running block only while its frame is the       160 streams 1 cycle behind D + j ("frame
           lane's current frame                              14 (vxlan ipv4 ihl 5 secure 2, sa 67, 64
                                                             bytes) output beat 18 left 46 cycles
                                                             after the first beat was accepted,
                                                             expected 45")
   bench   Frame partition RTL of commit 5c877ca, which      ``halt_unqueued`` fails with 60 misses: 12
           sends a held HALT only in a cycle in which the    of 36 streams (A cut after 17 or 18 secure
           order's head waits for keystream                  bytes) 1 cycle behind D + j after a 2-cycle
                                                             output gap ("frame 1 (vxlan ipv4 ihl 5
                                                             secure 4, sa 69, 66 bytes) output beat 18
                                                             left 46 cycles after the first beat was
                                                             accepted, expected 45")
   ======= ================================================= ==========================================

The two frame ingress faults were built with the bench check's own Verilator
command on a copy of the checkout under ``build/tb6``. The first lane fault
was run with the same command on the mutated lane RTL that the mutant check
writes. The second was run with the testbench of commit a74c806 on the RTL
of the commit before it, built with Verilator at -O1 outside the bench check
(run R49). The frame partition's HALT fault was run with the testbench of
run R50 on the RTL of commit 5c877ca, built with Verilator outside the bench
check.

7 What Is Not Checked
=====================

The testbench drives the ports only, so the cases of datasheet section 5.4
are reached by sweeping a register access over every core cycle of a
transfer rather than by aiming at one cycle. A frame lookup and a register
access to the PN, SCI or salt table are made to meet in this way in the
``collisions`` run. The VALID change that marks a lookup stale is swept only
on neighbouring SAs, whose frames must never be discarded, because the cycle
in which a write takes effect cannot be seen from the ports, so the boundary
between a discarded and an encrypted frame on the written SA is not checked.
A VALID write in the very cycle of a classification is not tested for the
same reason. PN reads use the high, low, high order of section 5.4 but are
made while the SA is idle.

Outside the workload and lengths runs, gaps and back-pressure change the
timing of every beat. Only the order and content of the output are checked
there, and the input stalls where the input stall check is armed. The
``flow`` and ``mgmt_reset`` runs never arm it, and a stall for a full output
queue is checked only by the last part of the ``flow`` run. Scan is held
off, and the shift mode is covered by the scan simulation of the sign-off
scripts.

The cut frames of the ``mixed`` run are sent without gaps and with the MAC
ready, but their timing is not judged there. The ``latency`` run of section
8 judges such a sequence.

A few lane states cannot be reached from the ports. The frame partition sends
a frame's INFO only after every message of the frame before it. By then each
lane has started every keystream block of that frame, because its last DATA
message needs a credit, or has dropped them at the frame's HALT or END. A commit
therefore never finds a frame still being served, and the second entry of a
lane's commit queue stays unused. Nor does an INFO reach a lane in the cycle
in which it drops its current frame. A broadcast that reaches a busy lane, or
comes with an END, is held and starts its block in the lane's first free
cycle, and no run brings an INFO in that cycle either. A probe outside the
testbench found neither case in any run, nor in about 7,000 more frames of
mixed short, cut, discarded and passed-through streams. Lane 0 takes the AAD
block and every fourth block after it, and no run brings it two hash blocks
of a frame that carries an ICV within one 8-cycle multiply. A broadcast held for its context slot
(datasheet section 3.2) is reached only under back-pressure: in the
``mixed`` run a broadcast waits 102 cycles, 100 of them behind a complete
ICV that waits in its slot for the ICV register (a probe outside the
testbench, run R46).

Every module's RTL checks wait for a reset of eight cycles
(``mse_check_enable``). In gate-level runs every register starts at random,
and a reset synchronizer that starts low gives the modules a reset cycle or
two before the real reset. While the lane modules' checks started after one
such cycle, a keystream check fired at 3 ns from the second random start in
every gate-level run on the frame partition's synthesized netlist, around
which the lanes run as RTL (run R22). With the wait of eight cycles in the
lane modules too, those runs pass from every start (run R23).

8 Frame Path Runs
=================

Twelve runs hold the frame path to the schedule and the stall cases with
short and cut VXLAN frames, to the decision at classification, and to
progress under back-pressure. Each judges
every output frame against the model and lists its misses instead of
stopping at the first. A miss is printed on a line that starts with
``TIMING MISS``, ``STALL MISS``, ``FRAME MISS`` or ``REGISTER MISS``, and the
run fails at its end with the number of misses and the first one. The input
stall check gives one line for each run of unexpected stall cycles at one
beat. All twelve are in the bench check's runs.

Except in ``valid_change``, ``short_stop``, ``short_pressure`` and
``attributes``, frames are sent in streams
without gaps and with ``m_axis_tready`` held high. Each stream starts on an
idle engine and ends with a 128-byte passed-through frame, so that its last
ICV stall falls inside it. The rules below hold for every stream.

- Output beat j of a frame departs D + j cycles after the frame's first beat
  was accepted, with D = 27, also behind length mismatch frames.
- Every beat latency is at most 32 cycles.
- The input stalls only where datasheet section 3.2 allows it, and no more
  often than the SecTAG and ICV cycles of the stream's encrypted frames, as
  for extra_stall_cycles of the workload.

For each stream the run prints how far it fell behind D + j, its worst beat
latency and its stall cycles beyond the inserted beats. The runs are listed
below.

.. list-table:: Frame path runs
   :header-rows: 1
   :widths: 22 78

   * - Arguments
     - What is checked
   * - ``+test=latency``
     - Three rounds of six pairs back to back. Each pair is a passed-through
       frame of 56 to 61 bytes (cut inside the UDP header in the first
       round, random bytes in the second, UDP port 4790 in the third) and an
       encrypted IPv4 frame of 19, 21, 49, 43, 46 or 40 secure bytes,
       alternately on SA 01 (8-byte SecTAG) and SA 7E (16-byte SecTAG).
   * - ``+test=valid_change``
     - Frames of 81, 73 and 1,357 bytes (IPv4, IHL 5, no tag) go back to
       back on SA B0 with an 8-byte SecTAG. The MAC stops 0 to 39 cycles
       after the first beat is accepted. From cycle 250 VALID of B0 is
       cleared, and in three of the five cases set again, and the MAC then
       runs. The third frame must leave encrypted with the PN that follows
       the second frame's, and the counters and PN of B0 must agree with the
       model (ENCRYPTED 3 for each case). If the classifying beat is held
       while the MAC is stopped, the MAC is released first and the write
       follows that beat.
   * - ``+test=short_stream``
     - 100 frames of 64 bytes (IPv4, IHL 5, 2 secure bytes, 16 beats in and
       22 out) on SA 21, then 100 alternately on SA 21 and 22, both with an
       8-byte SecTAG. Then 180 frames of 2 to 31 secure bytes in six header
       forms (IPv4 with IHL 5 and with 6 to 15, IPv6, each with and without
       a VLAN tag) over SA 21, 22 and 42 (16-byte SecTAG), 60 short frames
       each followed by a one-beat frame, and 16 groups of a frame of 600
       to 1,518 bytes and two short frames.
   * - ``+test=short_end``
     - VXLAN frames with UDP length 88, cut to end at byte U + 7 to U + 15,
       each followed at once by a 68-byte frame that is not VXLAN (UDP port
       4790 or random bytes). Four header shapes (IPv4 IHL 5 with and
       without a VLAN tag, IHL 7, IPv6), on SA 5C (valid, so an encrypted
       short mismatch without a SecTAG) and on SA 5D (invalid, discarded).
       Nothing is inserted, so no input stall is allowed.
   * - ``+test=mismatch_row``
     - n = 1 to 5 frames of 112 to 123 bytes with UDP length FFF0 (IPv4,
       IHL 5), alternately on SA 33 (8-byte SecTAG) and SA 34 (16-byte),
       which end after their insertion point and long before their UDP
       length. Then four VXLAN frames of 100 to 160 bytes. Three rounds for
       each n.
   * - ``+test=mismatch_follow``
     - Frames of 400 secure bytes (IPv4, IHL 5) cut after 16 k + c bytes,
       alternately on SA 35 (8-byte SecTAG) and SA 36 (16-byte), each
       followed at once by a 64-byte frame on the other SA and a frame of 2
       to 21 secure bytes on its own. One stream for each k from 0 to 11, with
       c from 1 to 37 in steps of 3. The 64-byte frame is classified while
       the lanes still end the cut frame, so its ICV is on time only if its
       first keystream block starts at its context broadcast (MSE-TX Design
       Specification, section 7.2).
   * - ``+test=short_stop``
     - Frame P of 186 bytes (IPv4, IHL 5, 124 secure bytes) on SA 64
       (8-byte SecTAG), the cut frame Q of 51 bytes with UDP length 88,
       which ends at U + 16, on SA 65 (16-byte SecTAG), and frame R of 110
       bytes on SA 64, then five frames like R on SA 65 and 64 in turn, all
       without gaps. The MAC stops 30 cycles after P's first beat is
       accepted and stays stopped for 130 cycles, so that Q's decision
       comes while its INFO waits behind P's messages. Also with the MAC
       stopped at cycle 20 and 40 and with Q ending at U + 7, U + 11 and
       U + 27. Eight more cases send two 64-byte frames and then two frames
       cut at U + 18 to U + 27, with the MAC stopped at
       cycle 30 to 44 for 150 cycles, so that the second frame's ICV waits
       in its slot while the cut frames are decided (both are decided bare,
       section 5). Every frame must leave as the model says, and the
       counters and PNs must agree.
   * - ``+test=short_pressure``
     - 400 frames under random back-pressure on SA 64, 65 and 66 (16-byte
       SecTAG with ES and SCB), half of them VXLAN frames with UDP length 88
       that end at U + 7 to I + 11 (U + 27), the rest short encrypted
       frames, long length mismatches, one-beat and passed-through frames.
       Every frame is judged against the model, and the run must not hang.
   * - ``+test=short_row``
     - A frame of 2 or 124 secure bytes, then one to three frames with UDP
       length 88 that end at U + 7 to I + 11 (U + 27), then two frames of 2
       secure bytes, on SA 61 (8-byte SecTAG) and 62 (16-byte) in turn. The
       k-th cut frame of a stream ends at U + 7 + (e + 15 k) mod 21 for
       e = 0 to 20, so every end comes first, second and third. Five header
       forms (IPv4 IHL 5 with and without a VLAN tag, IPv6 with and without,
       IPv4 IHL 15).
   * - ``+test=halt_row``
     - A frame of 2 or 124 secure bytes on SA 67 (8-byte SecTAG), then one
       to five frames of 63 or 64 bytes (IPv4, IHL 5) with UDP length 76,
       77, 88, 100, 113, 127, 140 or 141, on SA 68 (16-byte SecTAG) and 67
       in turn, then three frames of 2 secure bytes, 160 streams. Each cut
       frame ends after its SecTAG and before its ICV, so it keeps its
       SecTAG, gets no ICV and is halted at its last block sent. With UDP
       length 77 to 140, lane 1's last block by the UDP length (counter 5)
       starts just before the HALT, which must cancel it although the
       frame has left the lane's commit queue; 76 and 141 bound that range.
   * - ``+test=halt_unqueued``
     - Frame A of 80 bytes (IPv4, IHL 5, UDP length FFF0) on SA 69 (8-byte
       SecTAG), cut after 18 secure bytes so that it keeps its SecTAG and
       gets no ICV, then frames of 66, 81 and 72 bytes on SA 69, 6A
       (16-byte SecTAG) and 69, so that the third is held for the second's
       ICV beats. A is also cut after 17 secure bytes, and after 1, 16, 19
       and 32 to bound the range. Each length goes first, behind a 64-byte
       frame, behind a 132-byte frame on either SA, and behind a 132-byte
       frame and a 121-byte frame with UDP length 110 on the two SAs in
       turn, 36 streams. A's queued messages all get their keystream in
       time, so its HALT must leave without a message that waits. Besides
       D + j, every output beat must leave one cycle after the one before
       it, within a frame and into the next.
   * - ``+test=attributes``
     - Two SAs in each group of 16 SA indices, both with SCB set, one with
       SC set and one without (entries 0 and 8 of the group), each AN value, and two VXLAN frames of 64 to
       200 bytes on each. The output SecTAGs are judged against the model,
       so every group's path of each TCI flag is seen set.

Each run can also be started alone with its own name in ``+test``
(``latency``, ``valid_change``, ``short_stop``, ``short_pressure``,
``short_stream``, ``short_end``, ``mismatch_row``, ``mismatch_follow``,
``short_row``, ``halt_row``, ``halt_unqueued``, ``attributes``). Their
results on the present RTL (commit 695dda5), from one ``frame_path`` run,
which runs all twelve in turn, are listed below (run R50). Their results on
the RTL before each repair are in the run records.

.. table:: Results of the frame path runs

   =============== ============================================================
   Run             Result
   =============== ============================================================
   latency         0 misses, worst beat latency 31
   valid_change    The third frame leaves encrypted in all five cases
   short_stream    0 cycles behind D + j, worst beat latency 31, 0 stall cycles
                   beyond the inserted beats in each of the five streams
   short_end       0 stall cycles, worst beat latency 27
   mismatch_row    0 cycles behind D + j for n = 1 to 5, worst beat latency 31
   mismatch_follow 0 cycles behind D + j for k = 0 to 11, worst beat latency 31
   attributes      64 frames on 32 SAs, 0 misses
   short_stop      96 frames in twelve cases, 0 misses
   short_pressure  400 frames, 0 misses, no hang
   short_row       0 cycles behind D + j, worst beat latency 31, 0 stall cycles
                   beyond the inserted beats in each of the 630 streams
   halt_row        0 cycles behind D + j, worst beat latency 31, 0 stall cycles
                   beyond the inserted beats in each of the 160 streams
   halt_unqueued   0 cycles behind D + j, no output gap, worst beat latency
                   31, 0 stall cycles beyond the inserted beats in each of the
                   36 streams
   =============== ============================================================
