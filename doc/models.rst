=======================
MSE-TX Protocol Models
=======================

1 Models
========

Two protocols of MSE-TX are model-checked in Murphi: the register port
crossing between ``mgmt_clk`` and ``clk``, and the frame partition's lookup,
classification and commit of packet numbers. The commit model was written
before its RTL and now follows the lookup RTL as built, including the commit
of bare frames. The crossing model follows the RTL of the crossing as
written, state for state. Both models are run by ``make model`` with rumur, which
generates a C verifier that is compiled with ``-O2 -mcx16`` and run on two
threads. A model that finds an error, or that does not finish within five
minutes, fails the target.

The two models are listed below.

.. table:: Models

   ======================= ============== =================================================
   Model                   Granularity    Contents
   ======================= ============== =================================================
   register_handshake.m    Clock edge     Port master, management side, synchronizers,
                                          core side, one-sided resets
   pn_commit.m             Clock cycle    Frame lookup, PN table port, VALID flops,
                                          register operations, broadcast hold, context
                                          slots, bare frames, lanes
   ======================= ============== =================================================

Every model is kept at the smallest size at which requests collide. Fields
that hold no value in a state are undefined, so that they do not multiply the
state count, and the SA index and the request tags are scalarsets, so that
symmetric states are stored once.

2 Register Port Crossing
========================

2.1 Protocol as checked
-----------------------

The crossing carries one level each way. The management side
(``mse_reg_mgmt``) takes a request from the port when ``reg_req`` is high and
its synchronized acknowledge is low. It loads the held write flag, address and
data, raises ``request_level`` and waits. The core side (``mse_reg_core``)
catches the synchronized request, copies the held registers into its own
access registers and carries the access out, either locally or through the
``cfg_`` bus to the frame partition. It then raises ``acknowledge_level``
unless the request was withdrawn. The management side loads ``reg_rdata``
from ``read_data`` when it sees the synchronized acknowledge and raises
``reg_ack``. When the master lowers ``reg_req`` the management side lowers
``reg_ack`` and its request level. The core side lowers the acknowledge once
it sees the request low, and the management side is idle again once it sees
the acknowledge low. Both synchronizers are ``mse_sync`` (two flops).

The states of the two sides are listed below.

.. table:: Crossing states

   ========== ============ ==========================================================
   Side       State        Next state
   ========== ============ ==========================================================
   mgmt_clk   IDLE         WAIT when ``reg_req`` is high and the acknowledge is low
   mgmt_clk   WAIT         On the acknowledge, DONE if ``reg_req`` is high, else DROP
   mgmt_clk   DONE         DROP when ``reg_req`` is low
   mgmt_clk   DROP         IDLE when the acknowledge is low
   clk        SETTLE       IDLE 32 cycles after ``rst_n`` ends
   clk        IDLE         DECODE when the request is high, which copies the request
   clk        DECODE       OPERATE for a frame partition register, else FINISH
   clk        OPERATE      FINISH on ``cfg_ack`` (a table write waits for its grant)
   clk        FINISH       ACKNOWLEDGE if the request is high and was not withdrawn,
                           else IDLE
   clk        ACKNOWLEDGE  IDLE when the request is low
   ========== ============ ==========================================================

A request is withdrawn when the core side sees its request low in any cycle
between the catch and FINISH. It is then carried out but not acknowledged.
The held registers, ``reg_rdata``, the access copy and ``read_data`` have no
reset. The held registers load whenever IDLE takes a request, also while
``mgmt_rst_n`` is asserted.

A management reset alone lowers the request level and clears the acknowledge
synchronizer. The core side sees the request fall, withdraws the request it
is carrying out, or lowers an acknowledge that it has raised. A master that
holds its request through the reset has it taken again, so the access is
carried out a second time and acknowledged once.

A core reset alone lowers the acknowledge and clears the request
synchronizer. After the reset and the 32-cycle settle the core side catches
the request again if it is still high and carries it out again. An
acknowledge that the reset cut short can still reach the management side,
which then captures ``read_data`` of the first carry-out. The settle keeps
``read_data`` unchanged until that capture is done.

2.2 Abstractions
----------------

Each clock edge of either domain is one rule. At least 11 clk edges fall
between two mgmt_clk edges (10 ns against 853.333 ps gives 11 or 12), and
the model sets no upper limit, so every real ratio and every slower
``mgmt_clk`` is covered. The first flop of a synchronizer that samples a
level changed since its previous edge may resolve to either level. An
acknowledge change counts as settled once one more clk edge has passed,
because it is then at least 853 ps old at the mgmt_clk edge. This gives a
delay of two or three cycles, and lets a one-cycle acknowledge pulse be
caught or missed.

Each reset is asserted at any time in its synchronized form and held for the
minimum below.

.. table:: Reset durations in the model

   ============= ==================================== ==============================
   Reset         Held in the model for at least       Real minimum
   ============= ==================================== ==============================
   mgmt_rst_n    3 mgmt_clk edges                     4 mgmt_clk cycles at the pin
   rst_n         1 clk edge and 1 mgmt_clk edge       16 clk cycles, 13.7 ns
   Settle        2 mgmt_clk edges after rst_n ends    32 clk cycles, 27.3 ns
   ============= ==================================== ==============================

A 4-cycle pulse at the ``mgmt_rst_n`` pin gives at least three reset edges
after its synchronizer. The settle is counted apart from the reset, which
leaves out that the two together span 48 clk cycles and at least four
mgmt_clk edges.

The model has two addresses. Address 0 is a local register of fixed value,
read in DECODE. Address 1 is a frame partition register that frames change at
any time. It is read on ``cfg_ack``, after any number of cycles, and every
read first loads the local value 0 in DECODE, as the RTL does. A request
carries a tag (three tags, a scalarset) in place of its write data, and a new
request takes a tag that neither the held registers nor the access copy
hold. The master raises any request, releases it after ``reg_ack``, and can
be reset alone while it holds a request. It then lowers ``reg_req`` for at
least one mgmt_clk cycle and may raise its next request in the cycle after.
The model starts with both resets asserted and every register without reset
undefined. A one-way rule ends all resets, so that progress is checked from
every state without further resets.

The model leaves out the register map, COMMAND decoding, STATUS and the
staging register, write data values, the 64-cycle bound on the ``cfg_`` wait
and the limit of 12 clk edges per mgmt_clk period (both left open), the
register stages behind the core reset synchronizer, and scan mode. The bits
of the held and read data buses are not modelled one by one. Their stability
is checked instead: the held registers must not change while the core side
can catch them, and ``read_data`` must not change between the sampling of
the acknowledge and its capture.

3 Commit Pipeline
=================

3.1 Pipeline as checked
-----------------------

Each rule is one ``clk`` cycle. A frame's first beat names one of two SAs.
In the next cycle the frame's lookup reads the single-port PN table, which
it always gets, and sends a context request. The broadcast reaches the frame
partition one cycle later and goes on to the slot of the next commit as soon
as that slot holds no frame in the lanes. Until then it is held, and a newer
request replaces it. Every lookup sends a broadcast, whether or not its frame
is committed.

A frame is classified as VXLAN or as another frame within a bounded number
of cycles. A VXLAN frame is encrypted when its SA is valid, its PN is not
exhausted and VALID did not change since the first beat. An encrypted frame
uses its PN at classification and writes PN + 1 back in that cycle, in which
the port serves no other access. Its decision waits one cycle unless the
frame's end is already known, and waits further while the inserter holds the
previous decision. A VALID change or a key or PN write after classification
does not alter the decision.

An encrypted frame whose end ahead of its SecTAG point is known at the
decision is a bare frame (``RESOLVE_BARE``). It is decided without waiting
for its broadcast or a slot, and the slots and the commit tag are left as
they are. Every other encrypted frame waits until its broadcast has gone on,
then takes the slot and moves the commit tag. A discarded frame is decided
at once. A register operation reads or writes a PN in a cycle in which no
frame uses the port, and sets or clears VALID or writes a key in one cycle.
The partial hashes of the oldest frame in the lanes return after any delay.

3.2 Sizes
---------

The sizes and timing of the model are listed below.

.. table:: Commit model sizes

   ================================ =========== ====================================
   Item                             Model       Design
   ================================ =========== ====================================
   SAs                              2           256
   PN range                         0 to 2      0 to 2^64 - 1
   Exhausted PN                     2           2^64 - 1
   Context slots                    2           2
   First beat to VXLAN class        2 to 3      10 or more
   Lookup to broadcast              1 cycle     3 cycles
   Register access wait, at most    3 cycles    within 64 cycles
   ================================ =========== ====================================

A classification age of 2 is the smallest that leaves the PN table port a
free cycle between a frame's lookup and its write-back, as the design always
does. With age 1, bare frames back to back hold the port in every cycle and
starve register access. Larger ages only delay the same events, and the
model also passes with ages 3 to 4 (820,788 states). The end of a frame
ahead of its SecTAG point and the inserter's hold of a decision are free
choices in every cycle up to the decision. In the design such an end is
seen at classification or in the cycle after, unless the decision waits
longer, so the model covers input gaps and back-pressure. The key,
subkey and salt tables are reduced to a key generation per SA, which a key
or PN write to an invalid SA starts afresh.

The model leaves out the SCI table, the packer, the beat queue, lane timing,
the INFO, END and ICV messages, the counters, and register reads other than
of the PN (they take no PN table cycle). It checks no latency, so it does not
show that a bare frame keeps the D + j schedule, which is the reason for the
bare commit. A frame starts only once the previous frame is decided, which
stands in for the input hold of Interface Datasheet, section 3.2. The
context request counter and the top's broadcast register are reduced to one
pending broadcast.

4 Properties
============

The properties checked are listed below. A property of either model fails on
an assertion in the rule that breaks it. "Always reachable" is rumur's
liveness check: from every reachable state some path reaches the condition.

.. table:: Properties

   ==================== ===================================================================
   Model                Property
   ==================== ===================================================================
   register_handshake   ``reg_ack`` rises only for a request that the core side carried
                        out after the master raised it
   register_handshake   The core side catches only held values that a request loaded, and
                        the held registers never change while it can catch them
   register_handshake   ``reg_rdata`` is a value that a carry-out of the request read, and
                        ``read_data`` does not change between the sampled acknowledge and
                        its capture
   register_handshake   ``reg_ack`` is never high while the master is idle, so a request is
                        acknowledged at most once
   register_handshake   From every state an acknowledge is reachable without further resets
   pn_commit            No two encrypted frames on one SA use the same PN within one key
                        generation
   pn_commit            An encrypted frame uses the current PN of its SA, and at a commit
                        the slot holds the frame's SA, PN and key generation
   pn_commit            The write-back is the used PN + 1
   pn_commit            A broadcast never writes a slot whose frame is in the lanes, and a
                        commit never takes such a slot
   pn_commit            Only a commit moves the commit tag, and slots return in commit
                        order, so a bare frame leaves the slots as they are
   pn_commit            A register PN access waits at most 3 cycles for the port
   pn_commit            A commit with a slot is always reachable
   ==================== ===================================================================

5 Results
=========

The results of ``make model`` are listed below, on two threads. The register
port model first failed against the RTL (case R4 in section 6). The RTL and
the model now carry the WAIT change of R4, and the model was also run with
the master reset alone switched off (``MASTER_RESET_ALONE``).

.. table:: Model runs

   ==================== ======================== ========== ============ ========
   Model                Variant                  States     Rules fired  Run time
   ==================== ======================== ========== ============ ========
   register_handshake   Before the R4 change     Error R4                1 s
   register_handshake   As written               1,175,920  5,200,960    62 s
   register_handshake   Master reset alone off   1,021,800  4,455,528    52 s
   pn_commit            As written               747,348    15,123,504   91 s
   ==================== ======================== ========== ============ ========

Each model was also run with one seeded fault, mostly a guard removed, to
see it fail. The fault is made in a copy of the model, so the model as
written holds none. The register port runs were made with the master reset
alone switched off, so that R4 does not hide them, except the last, which
has the WAIT change of R4 instead. The faults and the property that failed
first are listed below.

.. table:: Runs with a seeded fault

   ==================== ============================================= ==============================================
   Model                Fault                                         Failure
   ==================== ============================================= ==============================================
   register_handshake   No ``withdrawn`` flag                         Acknowledge for a request not carried out (R1)
   register_handshake   Held registers cleared by ``mgmt_rst_n``      Request caught with held registers of no
                                                                      request (R2)
   register_handshake   No settle after a core reset                  Read data changed while captured (R3)
   register_handshake   Settle spanning 1 mgmt_clk edge               Read data changed while captured (R3)
   register_handshake   4 clk edges per mgmt_clk period, R4 fixed     Acknowledge for a request not carried out
   pn_commit            Bare flag removed from the commit, so a bare  Frame committed to a slot in the lanes
                        frame takes a slot
   pn_commit            Commit tag moved by a bare frame              Slots taken out of commit order
   pn_commit            No PN write-back for a frame whose end is     Committed PN is not the current PN
                        known at classification
   pn_commit            Commit without waiting for the broadcast      Frame committed to a slot in the lanes
   pn_commit            Broadcast not held while the slot is in the   Context slot overwritten in the lanes
                        lanes
   pn_commit            VALID change not checked at classification    Committed PN is not the current PN
   pn_commit            PN write accepted for a valid SA              Committed PN is not the current PN
   pn_commit            The same, with the current PN check removed   PN used twice under one key
   pn_commit            Write-back of the PN as read                  Write-back is not the committed PN + 1
   pn_commit            A PN table cycle for a one-beat frame         Register access starved by frames
   pn_commit            No partial hash returns from the lanes        No commit reachable (liveness)
   ==================== ============================================= ==============================================

The last register port run shows that the crossing needs at least five clk
edges per mgmt_clk period. With four, the core side can catch a request on
the last edge before it sees the request fall and raise a one-cycle
acknowledge pulse. The next mgmt_clk edge can then capture its falling edge
and carry it into WAIT of the next request. The real clocks give 11.

6 Counterexamples and Decisions
===============================

The cases below failed in the models. R1 to R3 fail when the part of the
crossing that handles them is removed, R4 failed against the first RTL,
and P1 and P2 failed in the commit pipeline as first written. Each led to the
decision given, and each must be reproduced by a testbench test. R1 is reached
only while the access is still waiting 35 clk cycles or more after the first
reset edge, so its test must keep the table busy that long.

.. table:: Counterexamples

   ==== ===================================== =============================== ===================================
   Case Trace                                 Decision                        Testbench test
   ==== ===================================== =============================== ===================================
   R1   A mgmt_rst_n falls while the core     The core side copies a request  A COMMAND write of a KEY row while
        side waits for cfg_ack or a table     when it catches it and sets     back-to-back frames delay its table
        grant on request A. After the reset   withdrawn when it sees the      grant, with mgmt_rst_n of 4 cycles
        the port takes B, the core side       request low before FINISH. A    in each mgmt_clk cycle of the
        finishes A with the request level     withdrawn request is carried    transfer. A read of ID is raised in
        high again, and its acknowledge       out but not acknowledged.       the first cycle after the reset. It
        completes B, which is never carried                                   returns 0x4D534554 and reg_ack
        out.                                                                  rises once.
   R2   IDLE takes a request while the core   The held registers have no      rst_n and mgmt_rst_n at their
        side is in SETTLE, and the first edge reset, so a catch always copies minimum lengths, with the start of
        of a mgmt_rst_n follows one mgmt_clk  the values of a request.        mgmt_rst_n swept over every clk
        cycle later. The settle ends within                                   cycle around the end of the settle
        three clk cycles of that edge, while                                  while a write of ATTR[s] waits to
        the core side still sees the request                                  be caught. No register other than
        high, and it catches the held                                         ATTR[s] changes.
        registers, which a reset would have
        cleared.
   R3   rst_n cuts a raised acknowledge that  The core side takes no request  Read of ENCRYPTED while frames are
        the management side has already       for 32 clk cycles after its     counted, and a write of ATTR[s],
        sampled. Before the capture two       reset, which spans two mgmt_clk with rst_n of 16 cycles in each clk
        mgmt_clk edges later, the core side,  edges. A settle of one edge     cycle from the catch to reg_ack.
        out of reset, has caught the request  still fails.                    reg_ack rises once, reg_rdata is a
        again and rewritten read_data.                                        value the counter held, and a next
                                                                              request raised as soon as reg_ack
                                                                              falls returns its own data.
   R4   The first RTL. The master, reset      WAIT goes to DROP and lowers    Read of ENCRYPTED with reg_req
        alone, lowers reg_req in the mgmt_clk lower request_level as soon as  lowered for one mgmt_clk cycle
        cycle after request A is taken and    reg_req is low, before it looks right after the take, then a read
        raises read B in the cycle after      at the acknowledge. The RTL and of ID raised in the next cycle. The
        that. WAIT looks at reg_req only      the model now do so.            ID read returns 0x4D534554 and
        together with the acknowledge, which                                  reg_ack rises once for it.
        A delivers three mgmt_clk edges after
        the take while B is high. reg_ack
        completes B with the read data of A,
        and B is never carried out.
   P1   One-beat frames back to back take a   A frame whose first beat is     One-beat frames at full rate
        lookup in every cycle, and a PN       also its last takes no lookup.  during a PN register read. The
        register read never gets the port.                                    read is acknowledged and the
                                                                              top's 64-cycle limit is kept.
   P2   Two committed frames are still in     The lookup reads the tables at  A long VXLAN frame followed by
        the lanes, so the next lookup waits   the request and never waits.    shortest VXLAN frames back to
        for a slot and the frame is           Its broadcast is held while     back on two SAs, with the
        classified before its PN and context  the slot is in use, and the     lanes' partial hashes late. PNs
        exist.                                decision of an encrypted frame  are consecutive per SA and every
                                              other than a bare frame waits   ICV is correct.
                                              for it.
   ==== ===================================== =============================== ===================================

The runs with a seeded fault in section 5 also name bench tests that the
testbench must already hold: two VXLAN frames on one SA with the second
starting in the cycle after the first is classified, a VALID clear and set
between a frame's first beat and its classification, and VXLAN frames that
end ahead of their SecTAG point between full frames on the same SAs, after
which every frame's PN and the PN read back from each SA count every
encrypted frame (run short_row). The first bare frame fault fails when a
third bare frame in a row is decided while both slots still hold the two
before it, the second at the first bare decision, and the third at the
classification of the next frame on the same SA, which reads the old PN.

7 Changes to the Interface
==========================

The decisions change what is seen at the ports in the places below, and the
Interface Datasheet states each of them.

- Section 2.1: the register crossing needs at least five clk cycles per
  mgmt_clk cycle. The functional clocks give 11.
- Section 2.2: a request that the master holds through ``mgmt_rst_n`` is
  taken again after the reset. Like a request caught before ``rst_n``, it
  can be carried out twice and is acknowledged once, so a write can take
  effect twice.
- Section 3.2: ``s_axis_tready`` is also low at the beat that holds byte
  I + 12 of a VXLAN frame while its decision waits for its broadcast, or at
  the first beat of the next frame while that broadcast is held.
- Section 5.1: a request that the master drops early is finished without an
  acknowledge, which needs the WAIT change of R4. Such a request
  may or may not be carried out. The master must hold ``reg_req`` low for at
  least one mgmt_clk cycle before its next request.
- Section 5.4: a frame whose first beat is its last takes no lookup and
  never delays a register access.
