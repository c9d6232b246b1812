===========================
MSE-TX Design Specification
===========================

1 Design
========

MSE-TX is the MACsec transmit engine of one 25G port of a data-centre switch.
It encrypts and authenticates VXLAN-encapsulated frames with
GCM-AES-XPN-256 over 256 secure associations (SAs), and passes every other
frame through unchanged. It runs at 1.171875 GHz (853.333 ps, the 25.78125
GBd lane rate divided by 22) in ASAP7 and moves one 32-bit beat per cycle in
each direction. A 128-bit block therefore arrives every four cycles, and each
of four cipher lanes handles one block every 16 cycles.

What is seen at the ports and registers is specified in the MSE-TX Interface
Datasheet. This document gives the implementation: levels, pipeline,
memories, floorplan, bus plan and budgets.

The design has three levels, listed below. Their names are used for modules,
design files, sign-off configurations and the specification's limits.

.. table:: Levels

   ========== ============ ========================= ============= ============= ===================
   Level      Module       Instances                 Planned size  Synthesized   Start utilization
   ========== ============ ========================= ============= ============= ===================
   Top        mse_tx       1                         10,000 cells  5,519 cells   Channels <= 12 um
   Frame      mse_frame    u_frame                   19,000 cells  47,373 cells  52%
   Lane       mse_lane     u_lane0 to u_lane3        22,000 cells  30,365 cells  58%
   All                     With four lanes           117,000 cells 174,352 cells
   ========== ============ ========================= ============= ============= ===================

The synthesized sizes are the standard cells before scan insertion, which
swaps each flop for a scan flop and adds no cell, from the synthesis of the
present RTL in run R50 (the top's in run R49, whose RTL is the same), and
the breakdowns below from runs R46 (partitions) and R40 (top).
A lane is 8,365 cells over its estimate. Its AES round and key schedule use 20
S-boxes, which take 10,946 cells (1,569 of them buffers), and 2,755 of
its 3,053 inverters stand at a flop's input or output, because the kit's
DFFHQNx1 has only an inverted output. Its GHASH takes 6,071 cells and its
two context slots 1,728 flops. The frame partition is 28,373 cells over. It
holds the SA attributes in 1,536 flops behind 256-way selects, a broadcast
station bank of 865 flops at each chain's edge and the return buffer's 1,024
flops. The frame path repair added 289 cells to the RTL of commit 901dd1f
(run R46), the commit without a slot 225 more (run R48), and the HALT sent
without a waiting message 169 fewer than run R48's (run R50). The lane's
HALT cancel by the running block's own number (16 flops in place of a
subtractor) gave 90 cells fewer than run R48's lane (run R49). The top
is 4,481 cells under, because its tables are SRAMs and its own logic is
mainly the staging and broadcast registers (1,807 flops, 1,614 inverters
and 1,848 other cells). ``GHASH_DIGIT`` is 16 in the RTL, the smallest width
that keeps the ICV tail within the latency bound (section 7), since 8 would
not.

2 Clocks, Resets and Modes
==========================

The clocks, resets and modes are listed below. SDC clock names equal the port
names.

.. table:: Clocks, resets and modes

   ============ ================================= ===========================================
   Name         Kind                              Value
   ============ ================================= ===========================================
   clk          Core clock, all levels            853.333 ps in func, 5.0 ns in shift
   mgmt_clk     Register port clock, top only     10.0 ns in func, 5.0 ns in shift
   rst_n        Core reset, active low            Two-flop synchronizer, then two register
                                                  stages to every flop
   mgmt_rst_n   Register port reset, active low   Two-flop synchronizer in mgmt_clk
   func         Functional mode                   scan_en = 0, scan_mode = 0
   shift        Scan shift mode                   scan_en = 1, scan_mode = 1, both clocks
                                                  at 200 MHz from their own pins
   ============ ================================= ===========================================

Every flop is a scan flop except the first stage of each synchronizer. ASAP7
scan flops have no asynchronous reset, so the reset pins are synchronized
with plain flops and every flop is reset synchronously. ``scan_mode``
bypasses the reset synchronizers. Chains never mix clock domains. Clock gates
are ICG cells behind the wrapper ``mse_icg``, with ``scan_en`` as their test
enable. They gate wide register banks that are written rarely or work in
bursts: the two context slots, the keystream and GHASH block registers, the
AES datapath and the GHASH datapath of each lane, and the top's staging and
broadcast registers. Every gate's enable comes from registers through a few
gates, because a gate's clock arrives one gated subtree (about 150 ps at SS)
ahead of its registers' clocks. The AES gate opens on the keystream's
``current_valid``, which covers every start, and the GHASH sum is marked
spent after its hash leaves rather than cleared, so its gate opens only on a
start or a running multiply.

The broadcast stations of the lanes and the frame partition run on the free
clock. Their enable would come straight from the chain's valid port, which
arrives about 530 ps into the cycle, and the top holds the context between
frames, so the registers see no data change between broadcasts. The frame
partition has a station bank at each chain's edge. Each bank is an instance
of its own module, which synthesis keeps, since two flattened banks with
equal inputs would be merged into one. For the same reason, the frame
partition's other registers that load one value twice on purpose stand in
kept instances of ``mse_frame_copy``: the block message registers of each
chain edge, the ``ctx_pn`` output register beside the lookup's own packet
number register (the output register loads only at a table read that
sends a context request, the cycle before ``ctx_valid``, so the port
changes only with a request). The register that drives ``s_axis_tready``
stands in one as well. A copy that loads in every cycle is built without a
load input, which would otherwise keep a multiplexer in front of each flop.
The lookup's two state registers keep their RTL encoding, so that every
register of the layout answers to one of the RTL.

The frame input's valid, last and keep bits leave the top's west edge 460 ps
into the cycle and reach the frame partition about 125 ps later. In run R40
they passed five or six gates (about 170 ps) of the ingress's ready, stall
and frame state logic, and the frame input was the worst setup path in flat
timing at +1.4 ps (SS), met only with 65 ps of extra setup uncertainty at
the partition's clock pin. The ingress therefore takes these bits through
one gate into the input register, the accept flag and the ready term of a
taken beat, and through at most three into the ``s_axis_tready`` register.
Those gates stand in kept instances (``mse_frame_take`` and
``mse_frame_ready``), so that synthesis maps them apart with the bits last.
The keep bits need three gates into ``s_axis_tready``, because the ICV stall
compares them with the expected end keep, which reads each bit in both
polarities, and the port's ready must fall in the next cycle. Every other
decision on the beat is made one cycle later from the input register: the
beat count, frame bit, armed flags, lookup hold, SecTAG and ICV insertion
points and the stall count. Their register terms for a taken and an idle
cycle are registered one cycle ahead, and the accept flag selects between
them. The ingress's own ready (``take_ready``) is rebuilt in the same way
and equals ``s_axis_tready`` in every cycle, which an RTL assertion checks.
The stall schedule and D are unchanged.

The lookup reads the SA attributes through a 256-way multiplexer in two
places, and neither feeds a wide fan-out directly. The record's attribute
is a register behind the multiplexer on ``look_sa``, loaded every cycle with
the value that the attribute flops hold in the next cycle (a register write
to the record's SA in that cycle is forwarded). It therefore equals the
attribute of ``look_sa`` in every cycle but the first after ``look_sa`` is
loaded, and a decision comes two or more cycles after that load; a testbench
assertion checks the equality at every decision. That multiplexer is an
and-or selected by two one-hot registers loaded with ``look_sa``
(``look_sa_low`` picks one entry in each group of 16, ``look_sa_high`` one
group), so that no select bit drives more than 96 gates; a second assertion
checks, while the record is busy, that it gives the attribute of
``look_sa``. In the same way, the output stage selects the head and next
ciphertext blocks from the eight return slots with one-hot copies of the
head and next slot numbers, one copy for each half of the 128-bit block,
and an assertion checks every copy against the binary slot numbers in
every cycle.

The return buffer's message order (16 entries) keeps its head entry in a
register of its own, loaded one cycle ahead from the entry behind the head
or, when the queue holds at most the leaving entry, from that cycle's push,
so that the 16-entry read is off the paths from the read pointer into the
chain edges' message registers. The head's slot also stands as two one-hot
copies, one for each half of the block, which select the queued block from
the eight return slots with an and-or. The order count's next value is
formed from registers for a push and for none, and the push handshake
selects between them. Assertions check, in every cycle in which the order
holds an entry, that the head register equals the order's head entry and
that both one-hot copies equal its slot.

The output stage's frame queue (64 decisions of kind, SecTAG length and
ICV lane) keeps its head decision in a register of its own
(``frame_head``) in the same way: at a frame's last beat it loads the
entry after the read pointer or, when the queue holds only the leaving
decision, the decision written in that cycle, and an empty queue loads
each cycle's written decision. The departure logic (the discard and
encrypt terms, the ICV lane select and the header growth) thus starts from
a register, and the 64-entry read stands only between the read pointer
and that register. An assertion checks, in every cycle in which the queue
holds a decision, that the register equals the queue's head entry.

The output stage's prefetch of up to three beats from the beat delay SRAM
keeps its head beat in a register of its own (``head``) and up to two
beats behind it (``behind_word``). A returned word goes to the head when
the head is empty or leaves with nothing behind it, and behind the head
otherwise; the behind entries are written whenever a head is present,
and only their pointers count whether the word stays there. The head
register loads, at a departure, the oldest behind entry or the returned
word, and otherwise keeps its value or takes the returned word into an
empty head, so that the departure only selects between two values formed
from registers and the SRAM's read data, and the merge and header
rewrite start from the head register. An assertion checks in every cycle
that the head's presence and the behind count add up to the prefetch
count.

The partition's register arrays (the attribute table, the message and
ciphertext orders, the output prefetch and frame queues, the input queue
and the inserter's history) are packed arrays, which synthesis keeps as
named registers rather than as memories, so that each register of the
layout keeps the name of its RTL register. A register write forms
each entry's new value from the entry's own old value, which is the value
read on ``cfg_sa`` for the entry written, so the register-side multiplexer
drives only the VALID-change term, the state register and the read data.

The register port crossing is a four-phase handshake. The request and the
acknowledge each cross through a two-flop synchronizer, and the address,
write data and read data are held stable in registers without reset while
the level that qualifies them is synchronized.

3 Function and Pipeline
=======================

3.1 Block schedule
------------------

GHASH block positions are numbered p = 0 and 1 for the two AAD blocks (inner
DA, SA and SecTAG, zero padded), p = i + 2 for ciphertext block C(i), and
p = n + 2 = N - 1 for the length block. Block p goes to lane p mod 4. The
counter block of C(i) is IV || (i + 2), so each lane makes keystream for the
counters equal to its lane number modulo 4, and lane 1 also makes the tag
mask E(K, IV || 1) as its first block. Each lane accumulates
Y = (Y xor X) x H^4 over its blocks and closes with H^k, k = N - p, on its
last one. The ICV is the XOR of the four partial hashes and the tag mask.
Because N is at least 4 for every VXLAN frame (n >= 1), every lane receives
at least one block of every frame.

3.2 Frame partition
-------------------

The frame partition carries the frame from ``s_axis_`` to ``m_axis_`` and
drives the lanes. Its pipeline is as follows.

1. Input register and parser. The parser follows the outer Ethernet header
   (one optional 802.1Q tag), IPv4 (any IHL) or IPv6, and UDP. It classifies
   the frame when the last byte of the outer UDP header has been accepted, or
   at the last beat if that comes first. The number of plaintext blocks n is
   taken from the UDP length, so every lane knows its last block and its
   power before the block arrives.
2. Speculative lookup at the first beat, with no side effect: the SA
   attributes (in flops), the PN and SCI tables, and a context request to the
   top. The lookup is held until the previous frame's PN write-back and tag
   change are visible, so a short frame on the same SA never reads a stale
   PN. Its broadcast is held in the top's broadcast register until all four
   partial hashes of the last frame that used the next context slot have
   returned and that frame's ICV has left the slot (item 7), so a slot is
   never overwritten while a lane or the ICV fold still uses it.
3. Decision at classification. A VXLAN frame whose SA is valid, whose stored
   PN is not all ones, and whose SA's VALID bit did not change since its
   first beat is encrypted, and its PN is written back incremented in the
   same cycle. The attribute seen then is kept, so a commit that waits for
   its broadcast still follows the state at classification. The commit sends
   an INFO message with N to the lanes after the frame's broadcast and
   toggles the context tag. An encrypted decision waits one cycle after
   classification for the frame's end. A frame that ends in its classifying
   beat or in the two beats after it ends ahead of its SecTAG and carries no
   secure data, so it is committed without a context slot, and so is a
   frame whose end ahead of its SecTAG comes later but before its decision. It waits for no
   broadcast, sends no INFO or END and leaves the tag alone, while its PN is
   still used and written back. A slot taken by such a frame would hold the
   broadcast of the frame after it. Any other VXLAN frame is discarded. A
   frame that is not VXLAN passes through unchanged whatever its SA.
4. SecTAG builder and insertion after the inner source address, with the
   input stalled for the inserted beats. The inserter waits for the frame's
   decision only from the beat that holds the insertion point on, so a frame
   that ends before it leaves at once and its INFO and END follow the
   decision. The inserter holds one such decision. The last beat of a frame
   whose decision has come waits until its INFO is sent, since its END must
   follow the INFO, and the next frame's last beat waits while an earlier
   frame's decision is still to be used. Four ICV beats follow the last beat
   of an encrypted frame, again with the input stalled.
5. Output queue on the beat delay line (64 x 64 register file). It holds
   every output beat in order with its byte classes and its acceptance time.
   A beat leaves once its frame is classified, its ciphertext or ICV bytes are
   present, ``m_axis_tready`` allows it, and D = 27 cycles have passed since
   it was accepted. The outer length and checksum fields are rewritten as the
   header beats leave, and the beats of a discarded frame are dropped.
6. Packer. Secure data is packed into 128-bit blocks and sent with the AAD
   and length blocks to the two lane chains, at most one message a chain a
   cycle. A block that needs keystream goes to a lane only with a credit from
   that lane's keystream reports, so a lane never lacks keystream.
7. Return buffer (eight blocks), unpacker, ICV fold and output merge, then
   the output register that drives ``m_axis_``. The fold writes each frame's
   ICV in its context slot. Once the last partial hash has arrived, the ICV
   moves to the ICV register when that register is free or being read, and
   the slot is released as it moves. The output merge takes the ICV from the
   register at the frame's last beat.
8. Flow control. The lanes never stall. ``s_axis_tready`` is a register,
   cleared while the accepted and unsent beats, plus those still able to
   arrive, would overflow the output queue, or the blocks in flight would
   overflow the return buffer. Input gaps and back-pressure only delay beats.
9. A frame whose last beat disagrees with its UDP length ends at that beat
   with ``m_axis_tuser`` set, and every lane still working on it is sent END.
   A HALT, sent in the cycle after the end is found and ahead of the frame's
   queued messages, first stops the lanes' work beyond the last block sent,
   so that keystream for the following frame is not delayed.

3.3 Cipher lane
---------------

Each lane contains the following units.

1. Chain stations: one register on each bus, passing broadcasts and blocks on
   to the far lane and merging the lane's own results into the return buses.
   A near lane delays its own ciphertext by two cycles, so that a block takes
   the same five-cycle round trip whichever lane of the chain handles it, and
   two results never meet at the near lane.
2. Context store: two 864-bit slots (key, H to H^4, IV), written by the
   broadcast of the slot's tag. The next frame's context arrives while the
   last blocks of the current frame are still in the lane.
3. AES-256, one round per cycle with the key schedule expanded on the fly,
   15 cycles a block. Keystream is made ahead into a two-block buffer, frame
   by frame in commit order. The first block of a frame is started as soon
   as its broadcast arrives, before the commit, and is reported for credit
   only once the frame's INFO confirms it. A broadcast that rewrites the
   slot of a dropped speculative block restarts it in the same cycle. A
   HALT lowers the halted frame's last block and cancels the block running
   beyond the HALT's position, which the lane knows by the block number and
   slot tag that it keeps with the running block, so the cancel holds also
   for a block started as the frame's last, after the frame has left the
   lane's commit queue.
4. XOR of plaintext and keystream.
5. Digit-serial GHASH with a one-cycle accumulate loop, ``GHASH_DIGIT`` bits
   a cycle, and a short input queue.

3.4 Top
-------

The top contains the register port and its crossing, the core-side decoder
with the 512-bit staging register, the key, subkey-power and salt tables,
IV formation (IV = salt xor (SSCI || PN)), and the 866-bit broadcast
register (key, H to H^4, IV, valid and tag) that feeds the frame partition
three cycles after a context request.

4 Memories
==========

The seven SRAMs are the kit's fakeram views, each behind a wrapper module.
They are listed below.

.. table:: Memories

   ===================== ==================== ================ ======= ================
   Table                 View                 Size (um)        Level   Power for IR
   ===================== ==================== ================ ======= ================
   Key                   fakeram7_256x256     33.25 x 84.0     Top     3 mW
   H and H^2             fakeram7_256x256     33.25 x 84.0     Top     3 mW
   H^3 and H^4           fakeram7_256x256     33.25 x 84.0     Top     3 mW
   Salt and SSCI         fakeram_256x128      16.72 x 84.0     Top     2 mW
   PN                    fakeram_256x64       16.72 x 42.0     Frame   1.5 mW
   SCI                   fakeram_256x64       16.72 x 42.0     Frame   1.5 mW
   Beat delay line       fakeregfile_64x64    8.36 x 28.0      Frame   1 mW
   ===================== ==================== ================ ======= ================

Their pins are on M4 at the left edge. Their Liberty is typical only, so
their timing carries a 10% derate, and figures that rest on it are
estimates. The project supplies its own model of ``fakeregfile_64x64``
because the kit's has other ports than its LEF.

5 Floorplan
===========

The outline is an L inside an S x S square with the notch at the northeast,
0.4 S wide and 0.45 S tall, which holds the port's MAC and PCS. All
partitions stand in one row along the south leg, in the order ``u_lane0``,
``u_lane1``, ``u_frame``, ``u_lane2``, ``u_lane3`` from west to east, with
channels of about 8 um. The frame partition's east edge lies at or just west of the
notch's inner edge (x = 0.6 S), so its northeast corner meets the frame
output pins, and lanes 2 and 3 stand in the far leg under the notch. Lanes 2
and 3 are placed R0 and lanes 0 and 1 mirrored (MY), so that every lane's
near side faces the frame partition. The four top SRAMs stand in a row along
the north edge of the west leg, and the top's logic is placed in the band
between them and the partition row. A 6 um strip along the south edge
carries clock, reset and scan wires. The sizes derived from the first
synthesis are given in the Floorplan and Clocking Notes.

Partitions route on M1 to M6 with their supply pins on M6. The top routes
signals on M2 to M7 and its supply on M8 and M9.

The final outline and partition sizes, as signed off, are given below.

.. table:: Final outline

   ============================ ==========================================
   Item                         Value
   ============================ ==========================================
   Bounding box (die)           344.0 x 344.0 um, 118,336 um2
   Notch (MAC and PCS)          137.6 x 154.8 um, x 206.4 to 344.0 um,
                                y 189.2 to 344.0 um, no cells or wires
   Core box                     x 1.08 to 319.194 um, y 1.08 to 342.9 um
                                (108,738 um2), rows ending at the notch
   Lane (``mse_lane``, 4x)      43.632 x 171.72 um
   Frame partition              89.856 x 171.72 um
   (``mse_frame``)
   ============================ ==========================================

6 Bus Plan
==========

Every lane has the same ports. The lane buses form two chains from the frame
partition, one westward through lanes 1 and 0 and one eastward through lanes
2 and 3, so no top-level bus runs along a channel. The chain ports of a lane
are a deliberate feedthrough: they exist on all four copies, and the top ties
off the unused ends of lanes 0 and 3. The buses are listed below.

.. table:: Inter-partition buses

   =========== ======= ========================== ==========================================
   Bus         Prefix  Width                      Stations
   =========== ======= ========================== ==========================================
   Broadcast   bc\_    866                        Top register, frame partition, each lane
   Blocks      blk\_   146                        Frame partition output, each lane
   Results     ct\_    142                        Each lane, frame partition input
   Hashes      ph\_    132                        Each lane, frame partition input
   Context     ctx\_   74                         Frame partition output, top input
   Registers   cfg\_   77 down, 34 up             Top and frame partition registers
   Lane number lane_id 2                          Tied at the top
   =========== ======= ========================== ==========================================

Chain pins stand on the east and west edges on M4 and M6, aligned across each
channel so that the top joins them with straight wires. The frame input bus
runs from the west edge to the frame partition in the top band, and the frame
output pins sit on the notch's inner edge just above the frame partition.
Register port wires rise from the south edge on M7 over the partitions.

7 Budgets
=========

7.1 Beat latency
----------------

Two paths set D. The first is classification. With an 802.1Q tag and an
IPv4 header of IHL 15, the outer UDP header ends at byte 85, in beat 21.
With the input running without gaps that beat is accepted 21 cycles after the
first, and the parser and commit take three more, so the frame is classified
24 cycles after its first beat, and the first beat cannot leave before 26.

The second is the ICV of a short frame, which leaves right behind its last
data beat. Its path runs from the first beat through the lookup and the
context broadcast to the lanes (eight cycles), two AES blocks in lane 1 for
a frame with n = 4 (the tag mask, then its first data block, 30 cycles), the
XOR and the multiply (m = 8 cycles for ``GHASH_DIGIT`` = 16), the partial-hash
stations and the fold. The testbench found this path one cycle late at
D = 26 for n = 4 with a one-byte last block and an 802.1Q tag, and on time at
D = 27, which is therefore the value used.

The worst beat latency is D plus the beats of a 16-byte SecTAG that are
inserted ahead of the last bytes of the beat that holds the insertion point,
since that beat is accepted before the input stalls. The budget is below.

.. table:: Beat latency budget

   ================================================= ========
   Step                                              Cycles
   ================================================= ========
   D                                                 27
   SecTAG beats ahead of the split beat's last bytes 4
   Worst beat latency                                31
   Bound                                             32
   ================================================= ========

Every other beat leaves D cycles after its acceptance, or earlier by the
stall cycles taken before it. A digit of 8 would add eight cycles to the
multiply on the ICV path, which is why it is not used.

7.2 Keystream
-------------

A lane starts the first keystream block of a frame when the frame's
broadcast arrives, about eight cycles after the first beat, and the rest when
the frame's INFO arrives, three cycles after classification at the far lane.
Each block takes 15 cycles. Starting at INFO alone made the ICV of the
shortest frames five cycles late, and a late ICV delays every later beat of
a gap-free stream for good. A lane therefore must not still be making
blocks for a frame that ended early when the next broadcast arrives. The
frame's HALT stops that work ahead of the frame's END, which waits in the
message order behind the frame's last DATA.

7.3 Power and area
------------------

Static IR drop is shared out as 2% for the top and 1% inside each partition.
SLVT cells stay at or below 28% of the cells of each level. Partition port
budgets are derived in the Floorplan and Clocking Notes and written per
interface in each partition's sign-off configuration.

8 Verification and Sign-Off
===========================

The Python reference model (MSE-TX Reference Model) and the Murphi models of
the register handshake and of the commit pipeline (MSE-TX Protocol Models)
came before the RTL. The top-level testbench is written from the Interface
Datasheet by an author other than the RTL's, and its sustained workload
prints ``FIGURE throughput_permille``, ``FIGURE extra_stall_cycles`` and
``FIGURE latency_max_cycles``. Each partition is tested where it stands,
through the top's testbench.

``signoff`` runs on ``mse_lane``, ``mse_frame`` and ``mse_tx`` in the modes
``func`` and ``shift``. The project's own scripts cover scan shift
simulation, a four-state simulation after reset, flat timing across the
levels, SLVT share, utilization, channel widths, latency on the routed
netlist and clock slew where the SDC limits it.

The RTL was first frozen at commit 1f2ce9a, on which every level was signed
off (the lane in run R23, the frame partition in run R29, the top in run
R32, all three together in run R40), and coverage runs in CI from then on.
It is frozen again at commit 901dd1f, which changes only the frame
partition's ingress (section 2), with run R40's flat timing as the reason.
Its function and cycle timing are unchanged, and the testbench, coverage
and mutants were run on it again. It is frozen a third time at the commit
that adds the frame path repair (runs R45 and R46: decision at
classification, the ICV register, HALT and the inserter's wait at the
insertion point), with the frame path runs of the Test Plan (section 8) as
the reason. It is frozen a fourth time at commit 21d20da, which commits a
frame that ends within two beats of its classifying beat without a context
slot and holds a frame's last beat until its INFO is sent (section 3.2,
items 3 and 4), with the ``short_row``, ``short_stop`` and
``short_pressure`` runs as the reason (run R48). It is frozen a fifth time
at commit a74c806, which changes only the lane's HALT cancel (section 3.3,
item 3), with the ``halt_row`` run as the reason. It is frozen a sixth
time at commit 695dda5, which sends a held HALT in the cycle after the
frame's end is found whether or not a queued message waits for keystream
(section 3.2, item 9), with the ``halt_unqueued`` run as the reason.
