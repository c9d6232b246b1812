==========================
MSE-TX Interface Datasheet
==========================

1 Overview
==========

MSE-TX encrypts and authenticates VXLAN-encapsulated Ethernet frames for one
25G port with GCM-AES-XPN-256 over 256 secure associations (SAs). Frames enter
on a 32-bit AXI4-Stream port, have a MACsec SecTAG inserted after the inner
source address, their inner payload encrypted and an integrity check value
(ICV) appended, and leave on a second 32-bit AXI4-Stream port. Keys, hash
subkey powers, salts, packet numbers and SA attributes are written through a
request/acknowledge register port in its own clock domain.

This document gives what is seen at the ports of the top level ``mse_tx`` and
at the ports of the two hardened partitions, ``mse_frame`` and ``mse_lane``.
It is the reference for the testbench and the reference model.

2 Clocks and Resets
===================

2.1 Clocks
----------

The design has two clocks, listed below. They are asynchronous to each other.

.. table:: Clocks

   ========== ============ ============ ===========================================
   Port       Period func  Period shift Use
   ========== ============ ============ ===========================================
   clk        853.333 ps   5.0 ns       Frame path, tables, partitions
   mgmt_clk   10.0 ns      5.0 ns       Register port
   ========== ============ ============ ===========================================

The core clock is the 25.78125 GBd lane rate divided by 22 (1.171875 GHz).
The register crossing needs at least five ``clk`` cycles in each
``mgmt_clk`` cycle, and the functional clocks give 11.

2.2 Resets
----------

Both resets are active low and may be asserted at any time, asynchronously to
their clocks. Each is sampled by a two-stage synchronizer in its own domain,
so assertion and deassertion take effect two or three cycles after the pin
changes. All state behind a reset is then cleared synchronously, so a reset
does nothing while its clock is stopped.

.. table:: Resets

   =========== ========= ============== =========================================
   Port        Domain    Minimum length What it clears
   =========== ========= ============== =========================================
   rst_n       clk       16 clk cycles  Frame path, partitions, tables' control,
                                        counters, SA attributes, STATUS, core
                                        side of the register crossing
   mgmt_rst_n  mgmt_clk  4 mgmt cycles  Management side of the register crossing
   =========== ========= ============== =========================================

Each minimum length counts cycles of the pin's own clock while that clock
runs. The chip's reset controller must keep ``clk`` running through a core
reset (``mgmt_clk`` through a management reset), or assert the reset again
once the clock runs. A reset released as the clock starts leaves the logic
unreset, with SA attributes at random and the frame ports in the middle of a
handshake.

The core reset reaches the partitions through two register stages after its
synchronizer, so the 16-cycle minimum covers the synchronizer, the distribution
and the deepest pipeline in the frame path. SRAM contents (keys, subkey powers,
salts, packet numbers, SCIs) and the staging register STAGE0-15 are not
cleared by either reset. After a core reset every SA is invalid. Its kept
rows and packet number are used again once software sets VALID, and no
packet number is used twice, because a frame's packet number is written
back at its commit.

A reset of one domain alone has the following effect.

- ``rst_n`` alone: any frame in flight is lost. ``s_axis_tready`` and
  ``m_axis_tvalid`` are low while the core is in reset. The first beat
  accepted after the reset starts a frame. A register request that the core
  side had already caught before the reset is carried out again after it,
  and is acknowledged exactly once on the register port. The core side takes
  no request for 32 cycles after the reset, so that an acknowledge cut by the
  reset has crossed before the read data can change.
- ``mgmt_rst_n`` alone: ``reg_ack`` is low while the management side is in
  reset. A request that the core side had caught is still carried out, but
  its acknowledge is not passed to the port. The register port accepts a new
  request as soon as it leaves reset. A request that the master holds
  through the reset is taken again after it, so like a request caught before
  a core reset it can be carried out twice and is acknowledged once, and a
  write can take effect twice. The core side keeps its own copy of a
  caught request, and a request whose level falls before it is acknowledged
  is carried out but never acknowledged, so an acknowledge that belongs to
  the interrupted request is never taken for the next one.

No port accepts a transfer while the logic behind it is in reset. In
particular ``s_axis_tready`` stays low until every partition has left reset,
and the register port does not raise ``reg_ack`` for a request until the core
side has carried it out.

2.3 Obligations on the core reset
---------------------------------

A core reset in the middle of a frame cuts both streams. Two obligations fall
on the system around the engine.

- The MAC transmit path that receives ``m_axis_`` must be reset together with
  ``rst_n``, so that the cut output frame, which has no ``tlast``, is not
  joined to the next one.
- The egress pipeline stage that drives ``s_axis_`` must be reset together
  with ``rst_n``, drop the remaining beats of the cut frame, and resume at the
  first beat of a frame. The engine takes the first beat accepted after a
  reset as the start of a frame, and cannot tell a continued frame from a new
  one.

3 Frame Ports
=============

3.1 Signals
-----------

Both streams are AXI4-Stream with one transfer per cycle in which ``tvalid``
and ``tready`` are both high. The signals are listed below.

.. table:: Frame port signals

   ================= ===== ====== ==================================================
   Signal            Width Dir    Meaning
   ================= ===== ====== ==================================================
   s_axis_tdata      32    in     Frame bytes; byte 0 of the beat in bits 7:0
   s_axis_tkeep      4     in     Valid bytes; all ones except on the last beat
   s_axis_tlast      1     in     Last beat of the frame
   s_axis_tuser      8     in     SA index, read on the first beat of a frame
   s_axis_tvalid     1     in     Beat valid
   s_axis_tready     1     out    Beat accepted when high with tvalid
   m_axis_tdata      32    out    Frame bytes; byte 0 of the beat in bits 7:0
   m_axis_tkeep      4     out    Valid bytes; all ones except on the last beat
   m_axis_tlast      1     out    Last beat of the frame
   m_axis_tuser      1     out    Frame error; valid on the last beat, else 0
   m_axis_tvalid     1     out    Beat valid
   m_axis_tready     1     in     Beat taken when high with tvalid
   ================= ===== ====== ==================================================

On the last beat ``tkeep`` is one of 4'b0001, 4'b0011, 4'b0111 or 4'b1111.
Frames carry no FCS. A frame may be any length from one byte. Once
``m_axis_tvalid`` is high it stays high, with the same beat, until the beat is
taken, as AXI4-Stream requires. The source must follow the same rule on
``s_axis_``.

3.2 Flow control and throughput
-------------------------------

The engine sustains one beat per cycle on each port. ``s_axis_tready`` is low
only in the following cases.

- During reset (section 2.2).
- For the inserted beats of each VXLAN frame that is encrypted: two or four
  cycles for the SecTAG and four cycles for the ICV. The stall for a SecTAG
  may begin up to four input beats after the beat that holds byte I + 12,
  which can be beats of the next frame.
- At the beat that holds byte I + 12 of a VXLAN frame while its decision
  waits for its broadcast, or at the first beat of the frame that follows
  it while that broadcast is still held. A broadcast waits for its context
  slot until the frame last committed to that slot has every lane's partial
  hash and has moved its ICV into the engine's ICV register. The register
  holds one ICV until that frame's last beat is sent, so back-pressure on
  ``m_axis_tready`` can keep a second complete ICV in its slot. A VXLAN
  frame that ends in the beat that holds its last UDP header byte, or in
  one of the two beats after it, carries no secure data, takes no slot and
  waits for no broadcast. With
  ``m_axis_tready`` held high and a source without gaps this stall does not
  occur.
- When beats already accepted, and not yet sent, would overflow the engine's
  64-beat output queue, or ciphertext in flight would overflow its return
  buffer. Neither happens while ``m_axis_tready`` is held high and the source
  sends without gaps.

Gaps in ``s_axis_tvalid`` and back-pressure on ``m_axis_tready`` only delay
beats. Frames leave in the order in which they arrived, and every byte is
delivered. A frame that the engine discards (section 4.3) leaves nothing on
``m_axis_``.

3.3 Latency
-----------

An input beat is accepted in the cycle in which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. An output beat departs in the cycle in which
``m_axis_tvalid`` and ``m_axis_tready`` are both high. The latency of an input
beat runs from its acceptance to the departure of the last output beat that
carries one of its bytes, so the inserted SecTAG beats that push its bytes
later are counted in it. Inserted beats have no latency of their own.

With ``m_axis_tready`` held high and no gaps on the input, output beat j of a
frame departs D + j cycles after the acceptance of the frame's first beat,
with D = 27, and output beats of frames sent back to back follow each other
without a gap. An input beat's latency is then D, plus the number of beats
inserted ahead of its last byte, less the stall cycles taken before its
acceptance. The worst beat latency is at most 32 cycles. The schedule
also holds behind length mismatch frames (section 4.7), however many come
in a row.

With gaps on the input, a beat leaves within the worst beat latency after
the last input that it waits for: its own bytes, the frame's classifying
beat, the rest of its 16-byte block and, for the ICV, the frame's last beat.
No beat of a frame leaves before the frame is classified (section 4.1), so a
source that pauses within the outer headers delays the whole frame.

After ``m_axis_tready`` has been low, beats leave behind those already
queued, and the schedule holds again once an input gap has let the queue
drain.

4 Frame Processing
==================

4.1 Classification
------------------

Byte offsets below count from the first byte of the frame. A frame is a VXLAN
frame when all of the following hold.

1. The outer EtherType at offset 12 is 0x0800 or 0x86DD, or it is 0x8100 and
   the EtherType after the 4-byte tag, at offset 16, is 0x0800 or 0x86DD.
   Only one tag is recognized. Let E be the offset after the EtherType (14 or
   18).
2. For 0x0800: the version is 4, the IHL is at least 5, the protocol is 17,
   the MF flag is 0 and the fragment offset is 0. The IP header is 4 x IHL
   bytes. For 0x86DD: the version is 6 and the next header is 17. The IP
   header is 40 bytes. Let U be the offset of the UDP header.
3. The UDP destination port is 4789, and the UDP length is at least 30.
4. The frame is at least U + 8 bytes long, so the whole UDP header is seen.

The frame is classified when its last UDP header byte has been accepted, or
at its last beat if that comes first. A frame of at least U + 8 bytes that
matches items 1 and 2 with protocol or next header 17 and UDP destination
port 4789, but is an IPv4 first fragment (MF = 1, fragment offset 0) or has
a UDP length below 30, is a malformed VXLAN frame and is discarded, so that
its inner frame never leaves in clear. Any other frame is passed through
unchanged, whatever its SA index and the state of that SA. A frame whose
first beat is also its last is passed through without an SA lookup.

A frame that ends before byte U + 8 fails item 4 and is passed through
unchanged, wherever it ends and whether or not it is an IPv4 first fragment
or carries a UDP length below 30. It holds no byte of an inner frame, so
nothing of one can leave in clear, and it uses no packet number. The
decision is taken when its last beat is accepted, once all of its bytes have
arrived, and the frame is counted once, as BYPASSED. The outcome for each
end of the frame is listed below, where L is the frame length in bytes and
U is the offset that the complete headers would give.

.. table:: Frames that end before U + 8

   ==================================== ============ ======= ============== ==============
   Frame ends                           Length L     Neither First fragment UDP length
                                                                            below 30
   ==================================== ============ ======= ============== ==============
   Inside the Ethernet or IP header     Below U      Passed  Passed         Passed
   Inside the UDP source or destination U to U + 3   Passed  Passed         Passed
   port
   After the destination port, before   U + 4, U + 5 Passed  Passed         Passed
   the end of the UDP length
   Inside the UDP checksum              U + 6, U + 7 Passed  Passed         Passed
   ==================================== ============ ======= ============== ==============

4.2 SA lookup and packet numbers
--------------------------------

The SA index ``s_axis_tuser`` is read on the first beat. A VXLAN frame is
encrypted with SA s when the conditions below all hold at classification.
Otherwise it is discarded.

1. ``ATTR[s].VALID`` is 1.
2. The stored packet number ``PN[s]`` is not 2^64 - 1.
3. ``ATTR[s].VALID`` did not change between the acceptance of the frame's
   first beat and its classification. A write that takes effect in the cycle
   of the first beat counts as a change. A frame whose SA was made invalid and then valid again
   in that interval is discarded, because its key and packet number may have
   been read before software replaced them.

An encrypted frame uses packet number ``PN[s]``, and ``PN[s]`` becomes
``PN[s] + 1`` at its classification. Frames on one SA therefore use consecutive packet numbers in
the order in which they arrive, whatever their length or spacing. A discarded
frame leaves ``PN[s]`` unchanged. Each frame increments exactly one of the
counters ENCRYPTED, BYPASSED or DISCARDED.

4.3 Output frame
----------------

A passed-through frame leaves byte for byte as it arrived, with
``m_axis_tuser`` low. An encrypted frame is rebuilt as follows, where I is
the offset of the inner frame (U + 16).

.. table:: Encrypted frame layout

   =================== ============================================================
   Part                Content
   =================== ============================================================
   Outer headers       As received, with the rewrites of section 4.6
   VXLAN header        As received
   Inner DA, SA        As received (12 bytes from I)
   SecTAG              8 bytes, or 16 when ``ATTR[s].SC`` is 1 (section 4.4)
   Secure data         Inner bytes from I + 12 to the end, encrypted
   ICV                 16 bytes
   =================== ============================================================

The output frame is 24 or 32 bytes longer than the input frame, and its last
beat has the same ``tkeep``, except for a length mismatch (section 4.7).

4.4 SecTAG
----------

The SecTAG is laid out as below, all fields big-endian.

.. table:: SecTAG fields

   ======= ====== ================================================================
   Offset  Bytes  Content
   ======= ====== ================================================================
   0       2      MACsec EtherType 0x88E5
   2       1      TCI and AN: V = 0 (bit 7), ES (bit 6), SC (bit 5), SCB (bit 4),
                  E = 1 (bit 3), C = 1 (bit 2), AN (bits 1:0), with ES, SC, SCB
                  and AN from ``ATTR[s]``
   3       1      SL: the secure data length when it is below 48, else 0
   4       4      Low 32 bits of the packet number
   8       8      SCI from ``SCI[s]``, only when SC is 1
   ======= ====== ================================================================

The secure data length is UDP length - 28, taken from the outer UDP header.

4.5 Cryptographic transform
---------------------------

The transform is GCM-AES-XPN-256 as IEEE 802.1AE defines it, on the inner
frame. For SA s with key K, salt (96 bits), SSCI (32 bits) and packet number
PN, the IV is salt xor (SSCI || PN). GCM is applied with this 96-bit IV, the
additional authenticated data A = inner DA || inner SA || SecTAG, and the
plaintext P = the secure data. The ciphertext replaces the secure data and the
128-bit tag is the ICV. The hash subkey H = E(K, 0^128) is not computed by
the engine. Software writes H, H^2, H^3 and H^4 (products in GF(2^128) as GCM
defines them) into the table of each SA.

The number of plaintext blocks is n = ceil((UDP length - 28) / 16), taken
from the outer UDP header before the inner frame arrives.

4.6 Outer header rewrites
-------------------------

In an encrypted frame the outer headers are rewritten, with A = 24 (8-byte
SecTAG) or 32 (16-byte SecTAG).

- IPv4: total length + A, and the header checksum updated for the new total
  length by the incremental update of RFC 1624. It equals a full
  recomputation when the received checksum is correct, and a wrong received
  checksum stays wrong by the same amount.
- IPv6: payload length + A.
- UDP: length + A, and checksum 0.

Each length is a 16-bit field and wraps modulo 2^16. The ES, SC and SCB
bits are copied into the TCI as written, without a check of their
combination.

4.7 Length mismatch
-------------------

A VXLAN frame that is encrypted, and whose ``s_axis_tlast`` does not fall on
byte I + 12 + (UDP length - 28) - 1, is a length mismatch. It still uses and
advances ``PN[s]`` and is counted as ENCRYPTED.

- Short frame (``tlast`` earlier): the output ends with the beat that carries
  the input's last byte, shifted by the SecTAG. No ICV is appended. A frame
  that ends at or before byte I + 11 gets no SecTAG either.
- Long frame (``tlast`` later): every secure data byte beyond UDP length - 28
  is sent as 0x00. No ICV is appended.

In both cases the last output beat has ``m_axis_tuser`` = 1, every other
output byte is as in section 4.3 (the outer lengths still grow by the full
A), and the following frame is processed normally.

5 Register Port
===============

5.1 Handshake
-------------

The register port is synchronous to ``mgmt_clk`` and uses a four-phase
handshake. The signals are listed below.

.. table:: Register port signals

   ============ ===== ==== ===========================================================
   Signal       Width Dir  Meaning
   ============ ===== ==== ===========================================================
   reg_req      1     in   Request; held high until reg_ack is high
   reg_write    1     in   1 for a write, 0 for a read; stable while reg_req is high
   reg_addr     16    in   Word address; stable while reg_req is high
   reg_wdata    32    in   Write data; stable while reg_req is high
   reg_ack      1     out  Request done; stays high until reg_req is low
   reg_rdata    32    out  Read data, valid while reg_ack is high
   ============ ===== ==== ===========================================================

A transfer runs as follows. The master raises ``reg_req``. The engine carries
out the access in the core domain and raises ``reg_ack``. The master lowers
``reg_req``, and the engine then lowers ``reg_ack``. The master may raise
``reg_req`` again in the cycle after it sees ``reg_ack`` low. ``reg_ack``
rises only while ``reg_req`` is high, so a request that the master drops
early is finished without an acknowledge. Such a request may or may not have
been carried out, and the master must hold ``reg_req`` low for at least one
``mgmt_clk`` cycle before its next request. Because ``reg_ack`` rises at an
edge at which ``reg_req`` is sampled high, a master that lowers ``reg_req``
at that edge can see ``reg_ack`` high for one cycle. It ignores it and
treats the request as dropped early. Such a request, if carried out, takes
effect before the next one.

From the ``mgmt_clk`` edge at which ``reg_req`` is first sampled high,
``reg_ack`` rises within 5 ``mgmt_clk`` cycles plus 74 ``clk`` cycles (about
113 ns at the functional clocks). This allows for a frame that keeps the
frame partition from answering for up to 64 cycles (section 7.3) and for a
lookup that delays a table write by one cycle. With no frame competing, a
transfer takes 5 ``mgmt_clk`` cycles plus at most 12 ``clk`` cycles. A core
reset met on the way adds its own length and 37 ``clk`` cycles after its
release, in which the core side synchronizes the reset and takes no request
(section 2.2), and the held request is then carried out from the start. A
master's time-out must allow for both.

5.2 Register map
----------------

Addresses are word addresses. A read of an address not listed returns 0, and a
write to one, or to a read-only register, is acknowledged with no effect.
Bits not listed read 0 and are ignored on a write (STATUS, ATTR, COMMAND bits
31:11). No read has a side effect.

.. table:: Registers

   ================= ========== ====== ==============================================
   Address           Name       Access Content
   ================= ========== ====== ==============================================
   0x0000            ID         RO     0x4D534554
   0x0001            STATUS     RW1C   Bit 0 WRITE_REFUSED, sticky
   0x0002            ENCRYPTED  RO     Frames encrypted, wraps at 2^32
   0x0003            BYPASSED   RO     Frames passed through, wraps at 2^32
   0x0004            DISCARDED  RO     Frames discarded, wraps at 2^32
   0x0010 to 0x001F  STAGE0-15  RW     Staging register, bits 32k+31 to 32k
   0x0020            COMMAND    WO     Bits 7:0 SA, bits 10:8 table; reads 0
   0x0100 + s        ATTR[s]    RW     Bit 0 VALID, bits 2:1 AN, bit 3 SC,
                                       bit 4 ES, bit 5 SCB
   0x0200 + 2s + w   PN[s]      RO     Word w of the packet number (0 low, 1 high)
   0x0400 + 2s + w   SCI[s]     RO     Word w of the SCI (0 low, 1 high)
   ================= ========== ====== ==============================================

A write of COMMAND copies the staging register into one row of a table, as
below. Values are big-endian byte strings held as numbers, so the first byte
of a key is in bits 255:248 of its field.

.. table:: COMMAND table codes

   ==== ===== ==================================================================
   Code Table Staging bits used
   ==== ===== ==================================================================
   0    KEY   255:0 key
   1    HPOW  127:0 H, 255:128 H^2, 383:256 H^3, 511:384 H^4, in one write
   2    SALT  95:0 salt, 127:96 SSCI
   3    PN    63:0 next packet number
   4    SCI   63:0 SCI
   5-7  none  no effect; WRITE_REFUSED is not set
   ==== ===== ==================================================================

5.3 Access rules
----------------

The rows of an SA can be written only while it is invalid.

- A COMMAND write of table codes 0 to 4 to an SA whose VALID bit is 1 is
  acknowledged with no effect and sets STATUS.WRITE_REFUSED.
- A write of ATTR[s] while VALID is 1 changes only the VALID bit. The other
  fields keep their values.
- Key, HPOW and SALT rows cannot be read back. PN, SCI and ATTR can.

Writing 1 to STATUS bit 0 clears it.

5.4 Where requests meet
-----------------------

The cases below are the only ones in which two requests can meet on one
address or resource. Each has a fixed outcome.

.. table:: Conflicts and their outcomes

   ======================================== =======================================
   Case                                     Outcome
   ======================================== =======================================
   Frame lookup and a register access to    The frame access goes first. The
   the key, subkey, salt, PN or SCI table   register access waits for a free
   in the same cycle                        cycle; frames are never delayed.
   PN write-back of frame A and the lookup  The lookup of B waits until the
   of the next frame B on the same SA       write-back of A is done, so B reads
                                            the incremented value.
   VALID cleared or set between a frame's   The frame is discarded (4.2 item 3).
   first beat and its classification
   VALID written in the cycle of a          The frame sees VALID as it was before
   classification                           the write; the write takes effect in
                                            the next cycle.
   VALID cleared, or a row of the SA        The frame leaves as decided at its
   written, after a frame's classification  classification, with the key and
   and before its last beat leaves          packet number read before it. A PN
                                            written by software is kept.
   Register read of PN[s] while frames on   Each word is read atomically. The two
   s advance it                             words of one read pair may come from
                                            different packet numbers; read the
                                            high word, the low word, then the high
                                            word again.
   Counter read while a frame is counted    The value before or after the count.
                                            A frame is counted, and its packet
                                            number advanced, before its first
                                            output beat leaves. A discarded
                                            frame is counted before the first
                                            output beat of the next frame that
                                            leaves.
   WRITE_REFUSED set by a refused COMMAND   The bit is set. A set and a clear in
   and cleared by a STATUS write            the same cycle cannot occur, because
                                            register accesses are serialized.
   ======================================== =======================================

6 Scan Ports
============

Scan is used only in the shift mode, with both clocks at 200 MHz. The scan
ports are listed below.

.. table:: Scan ports

   =========== ===== ==== ========================================================
   Signal      Width Dir  Meaning
   =========== ===== ==== ========================================================
   scan_en     1     in   Shift enable; also the test enable of every clock gate
   scan_mode   1     in   Test mode; bypasses the reset synchronizers
   scan_in     16    in   Chain inputs
   scan_out    16    out  Chain outputs
   =========== ===== ==== ========================================================

In the functional mode ``scan_en`` and ``scan_mode`` are 0. Chains 0 to 7
run through the lanes (two per lane, lane 0 first), chains 8 to 11 through
the frame partition, chains 12 to 14 through the top's core-clock flops and
chain 15 through the top's management-clock flops. No chain mixes clocks.
Every flop is on a chain except the first stage of each synchronizer.

7 Partition Ports
=================

7.1 Common ports
----------------

Both partitions have the common ports below. ``rst_n`` of a partition is the
synchronized core reset, registered once more at the partition's input.

.. table:: Common partition ports

   ============= ===== ==== ====================================================
   Port          Width Dir  Meaning
   ============= ===== ==== ====================================================
   clk           1     in   Core clock
   rst_n         1     in   Synchronous reset, active low
   scan_en       1     in   Shift enable and clock gate test enable
   scan_in       C     in   Chain inputs (C = 2 for a lane, 4 for the frame)
   scan_out      C     out  Chain outputs
   ============= ===== ==== ====================================================

7.2 Lane chain
--------------

The four lanes form two chains from the frame partition: lanes 1 then 0 to the
west, lanes 2 then 3 to the east. Each lane has a near side, facing the frame
partition, and a far side. The lane number is the input ``lane_id[1:0]``, tied
at the top. Lanes 1 and 2 are near lanes; lanes 0 and 3 are far lanes. The
buses of one chain hop are listed below. ``_in`` ports of a lane face the
side that drives them, so ``blk_in_`` and ``bc_in_`` are on the near side and
``ct_in_`` and ``ph_in_`` on the far side. At the far lanes the top ties
``ct_in_`` and ``ph_in_`` low and leaves ``blk_out_`` and ``bc_out_`` open.

A lane port is named by bus, direction and field, so the near side of a
lane has ``blk_in_data`` and ``ct_out_data``. The fields of each bus are
listed below.

.. table:: Chain buses

   =========== ===== =============================================
   Field       Width Meaning
   =========== ===== =============================================
   bc_valid    1     Context broadcast, one-cycle pulse
   bc_tag      1     Context slot written
   bc_key      256   AES key
   bc_hpow     512   H^k in bits 128k-1 to 128k-128, k = 1 to 4
   bc_iv       96    IV of the frame
   blk_valid   1     Message valid
   blk_lane    2     Target lane (ignored for INFO)
   blk_kind    3     INFO, AAD, AAD_MASK, DATA, LEN, END or HALT
   blk_tag     1     Context slot of the frame
   blk_last    1     Last message of the frame for the target lane
   blk_power   2     k - 1, where H^k closes the lane's hash
   blk_bytes   4     Valid bytes of a DATA block, 0 for 16
   blk_seq     4     Tag echoed with the result on ct
   blk_data    128   Block, or N in bits 15:0 for INFO
   ct_valid    1     Result valid
   ct_kind     1     0 ciphertext, 1 tag mask
   ct_seq      4     seq of the block
   ct_data     128   Ciphertext or tag mask
   ct_ks_valid 4     One bit per lane: a keystream block was made
   ct_ks_tag   4     One bit per lane: its context slot
   ph_valid    1     Partial hash valid
   ph_lane     2     Lane that made it
   ph_tag      1     Context slot of the frame
   ph_data     128   Partial hash
   =========== ===== =============================================

Blocks are 128-bit values with the first byte of the block in bits 127:120,
as in GCM. Each lane registers every bus once: ``blk_out_`` and ``bc_out_``
are the lane's input registers, which pass every message on to the far lane.

Message kinds are handled as follows.

- INFO commits a frame. Every lane takes it. ``data[15:0]`` holds N = n + 3,
  the number of hash blocks of the frame. GHASH block p (p = 0 to N - 1) goes
  to lane p mod 4. Blocks 0 and 1 are the AAD, block p = i + 2 is ciphertext
  block C(i) and block N - 1 is the length block.
- AAD, LEN: the lane hashes the block.
- AAD_MASK: the AAD block p = 1, sent to lane 1. The lane hashes it and
  returns its next keystream block, E(K, IV || 1), as the tag mask.
- DATA: the lane XORs the block with its next keystream block, returns the
  ciphertext, and hashes the ciphertext with its bytes beyond ``bytes`` set to
  zero.
- END: the frame ended early. The lane stops making keystream for the frame,
  drops what it has buffered for it, reports no further keystream block for
  it, and closes its hash.
- HALT: the frame ended early, and ``data[15:0]`` holds the last block
  position p sent for it. Every lane takes it. The lane makes no keystream
  block beyond that position, cancels one already started, and keeps the
  blocks already made until the frame's END.

Every message of a frame (AAD, AAD_MASK, DATA, LEN, END, HALT) leaves the
frame partition after that frame's INFO, on both chains, and in order except
HALT. A frame that ends before its commit has its END sent right after
its INFO. A frame that ends early while messages of any frame are queued
gets one HALT, sent in the cycle after the frame's end is found and ahead of
the queued messages, which hold for that cycle. The lanes then stop making
blocks that the frame will never use before its END reaches them. A frame
whose end is found with no message queued gets no HALT, since its END leaves
at once. The LEN block of a frame is sent ahead of
its last DATA block, which can wait for keystream. The two go to different
lanes.

Lane L makes keystream blocks E(K, IV || p) in order for every p = L mod 4
with 1 <= p <= N - 2 of each committed frame, in commit order, once the
previous frame's keystream is complete. It buffers two blocks. A lane with
no committed frame left to serve makes the first block of a frame as soon as
its broadcast has written the slot, before the INFO, because the commit
comes only at classification and the tag mask and first ciphertext of a
short frame would otherwise be late. That block is reported only when the
frame's INFO arrives, and is dropped unreported if the INFO gives the lane
no block or a new broadcast rewrites the slot first. A lane whose
speculative block is dropped by such a broadcast starts the new frame's
block in the same cycle. Each block made is reported on
``ct_ks_valid[L]`` with its slot on ``ct_ks_tag[L]``, and the frame partition
sends a DATA or AAD_MASK message to lane L only when it holds a credit from
such a report, so a lane never lacks keystream.

A lane hashes its blocks of a frame as Y = (Y xor X) x H^4, and its last
block as Y = (Y xor X) x H^k with k = ``power`` + 1. It then sends Y on
``ph_`` once, tagged with its lane number. A lane that gets END sends its Y
as it stands. Every lane sends exactly one partial hash per committed frame,
and only after it has finished all work on that frame's slot, so the frame
partition passes a broadcast to a slot on to the lanes only after all four
partial hashes of the slot's previous frame have arrived and that frame's
ICV has left the slot (section 3.2). Until then the top keeps the broadcast
in its broadcast register. The ICV is the XOR of the tag mask and
the four partial hashes.

A lane sends a frame's partial hash at least one cycle after its last
keystream report for that frame, and both travel the same stations, so every
report of a frame reaches the frame partition before its partial hash. The
frame partition clears a slot's keystream credits when it sends the next INFO
with that slot's tag.

Results keep fixed timing on ``ct_``: a block that leaves the frame partition
on ``blk_`` in cycle s is seen on the frame partition's ``ct_`` input in
cycle s + 4, whichever lane of the chain takes it. A near lane delays its own
results by two cycles to match the far lane. Partial hashes on ``ph_`` have
no fixed timing. A near lane passes the far lane's partial hash first and
queues up to two of its own, since END can close a frame's hash in the cycle
after the previous frame's multiply ends.

A broadcast writes slot ``tag`` of every lane. The frame partition sends a
frame's INFO only after it has passed on the broadcast of that frame's
lookup, and both buses have one register in each lane, so every lane holds
the context before the commit reaches it. The frame partition sends one
for every lookup, committed or not, always to the slot of the next commit. A
lookup that is not committed, or whose frame ends too early to take a slot
(section 3.2), leaves the slot to be written again by the next lookup. Such
a frame gets no INFO or END. The lookup reads the tables before the frame's classification, so a
frame's context and packet number are never read after it.

7.3 Frame partition to top
--------------------------

The context request and the register access bus run between the frame
partition and the top, as below.

.. table:: Frame partition to top buses

   ======= ============ ===== ========================================================
   Bus     Field        Width Meaning
   ======= ============ ===== ========================================================
   ctx\_   valid        1     Context request, one-cycle pulse (frame to top)
           sa           8     SA index
           pn           64    Packet number read at lookup
           tag          1     Slot for the broadcast
   bc\_    (as 7.2)     866   Broadcast from the top into the frame partition
   cfg\_   valid        1     Register operation, one-cycle pulse (top to frame)
           op           3     Operation code
           sa           8     SA index, or counter number for READ_COUNT
           word         1     Word of a 64-bit value for a read
           wdata        64    Write data
           ack          1     Operation done, one-cycle pulse (frame to top)
           rdata        32    Read data (frame to top)
           sa_valid     1     VALID of the SA before the operation (frame to top)
   ======= ============ ===== ========================================================

The top answers a context request by reading the key, subkey and salt tables
of the SA, forming the IV and sending the broadcast three cycles later. A
register operation from the top has at most one outstanding, and the frame
partition answers it within 64 cycles. The operation codes are below.

.. table:: Register operation codes

   ==== ============ =============================================================
   Code Name         Effect
   ==== ============ =============================================================
   0    READ_ATTR    rdata = ATTR[sa]
   1    WRITE_ATTR   ATTR[sa] written from wdata[5:0] under rule 5.3
   2    READ_PN      rdata = word ``word`` of PN[sa]
   3    WRITE_PN     PN[sa] = wdata, only if VALID is 0
   4    READ_SCI     rdata = word ``word`` of SCI[sa]
   5    WRITE_SCI    SCI[sa] = wdata, only if VALID is 0
   6    READ_COUNT   rdata = counter sa[1:0]: 0 ENCRYPTED, 1 BYPASSED, 2 DISCARDED
   7    CHECK        no effect; returns sa_valid
   ==== ============ =============================================================
