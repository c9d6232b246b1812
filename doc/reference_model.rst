=========================
MSE-TX Reference Model
=========================

1 Model
=======

The reference model computes what MSE-TX sends on ``m_axis_`` for each frame
on ``s_axis_``, from the rules of the MSE-TX Interface Datasheet, sections 4
and 5.2. It is written in Python 3 with the standard library only and
contains its own AES-256 (FIPS-197), GHASH and GCM (NIST SP 800-38D). It has
no timing. Frames are handled one at a time in arrival order, which is the
order in which the engine commits them, so packet numbers and counters
advance exactly as at the ports.

The model keeps the state that software writes for each of the 256 SAs
(ATTR, key, H to H^4, salt, SSCI, next PN and SCI) and the three frame
counters. Its entry points are listed below.

.. table:: Model entry points (``model/mse_model.py``)

   ============================== ===============================================
   Name                           Use
   ============================== ===============================================
   ``Engine.program``             Writes every row of one SA. H and its powers
                                  are derived from the key unless given.
   ``Engine.process``             Takes one frame (bytes) and its SA index and
                                  returns a ``Result`` (``data``, ``error``),
                                  or None when the frame is discarded.
   ``Engine.encrypted``,          Counters, wrapping at 2^32
   ``bypassed``, ``discarded``
   ``classify``                   Offsets and UDP length of a VXLAN frame, or
                                  None for any other frame
   ``gcm_encrypt``                GCM with a 96-bit IV, with a serial GHASH or
                                  with the four-lane fold of section 3
   ``Aes256``, ``ghash``,         The primitives
   ``hash_powers``
   ============================== ===============================================

2 Frame Rules
=============

A frame that ``classify`` rejects is returned unchanged with error 0,
whatever its SA. This includes every frame that ends before U + 8, even an
IPv4 first fragment or a frame whose UDP length is below 30, as section 4.1
of the MSE-TX Interface Datasheet requires. A VXLAN frame is discarded when
its SA is invalid or its stored PN is 2^64 - 1. Otherwise it takes the
stored PN, the PN is incremented, and the output is built with the SecTAG,
the GCM ciphertext and ICV, and the rewritten outer IPv4, IPv6 and UDP
headers. The IPv4 checksum is updated by equation 3 of RFC 1624.

The case of a VALID bit that changes between the first beat and the
classification is a matter of timing. The caller marks such a frame with
``valid_changed=True`` and the model discards it.

The model reads the datasheet as below where it leaves a case open.

- A length mismatch frame that ends at or before byte I + 11, so that no
  secure data byte arrives, leaves without a SecTAG. Its outer headers are
  still rewritten for the full SecTAG and ICV, and its error flag is set.
- The outer length rewrites of every length mismatch frame add 24 or 32
  bytes, as for a frame of the right length.
- An input with an incorrect IPv4 checksum keeps the same error after the
  incremental update. Only a correct input checksum gives the value of a
  full recomputation.
- Length fields wrap at 2^16 when the added bytes carry them past 0xFFFF.
- The ES, SC and SCB bits are copied into the TCI without any check of their
  combination.

3 ICV Computation
=================

The engine hashes with the four subkey powers that software writes, not with
a subkey of its own. The model does the same. GHASH block p of a frame with N
hash blocks is taken by lane p mod 4, each lane multiplies by H^4 and closes
with H^(N - p) at its last block, and the four results are XORed with the tag
mask. With consistent powers this equals the serial GHASH of NIST SP 800-38D,
and a test checks this for 1 to 19 blocks. With inconsistent powers the model
gives the ICV that the lanes produce.

4 Verification
==============

The tests in ``tests/test_model.py`` run with pytest and need the
``cryptography`` package for the cross-checks. The published vectors used
are listed below. Each was typed in from its source.

.. table:: Published vectors

   ========================================================= ===================================
   Source                                                     Checked
   ========================================================= ===================================
   FIPS-197, Section 5.1.1                                    S-box entry for 0x53
   FIPS-197, Appendix C.3                                     AES-256 example block
   NIST SP 800-38A, Appendix F.1.5                            ECB-AES256, four blocks
   McGrew and Viega, "The Galois/Counter Mode of Operation    H, ciphertext and tag, serial and
   (GCM)", Appendix B, test cases 13 to 16                    four-lane hash
   RFC 1624, Section 4                                        Incremental checksum example
   IEEE Std 802.1AE-2018, Annex C, C.1.2 to C.8.2             GCM-AES-256: H, Secure Data and ICV
                                                              of eight frames, serial and
                                                              four-lane hash
   IEEE Std 802.1AE-2018, Annex C, C.1.4 to C.4.4             GCM-AES-XPN-256 integrity: H and
                                                              ICV through the model's XPN IV
   IEEE Std 802.1AE-2018, Annex C, C.5.4 to C.8.4             GCM-AES-XPN-256 confidentiality:
                                                              each frame inside a VXLAN packet
                                                              through the whole transform, DA,
                                                              SA, SecTAG, Secure Data and ICV
   ========================================================= ===================================

The Annex C frames were read from a text copy of the standard. Where its
table and its worked computation disagree, the value that both give, or
the one that the other shows garbled, was typed in. For C.7.4 they differ
in the last 17 octets of Secure Data, so only its first 32 octets are
compared, while the ICV, which covers the whole ciphertext, is compared
in full. The integrity-only frames (C.1 to C.4) are checked below the
transform, since the engine always encrypts.

The other checks are listed below.

.. table:: Cross-checks and frame tests

   ====================================== ===========================================
   Check                                  Method
   ====================================== ===========================================
   GCM                                    200 random cases against ``AESGCM``
   Lane fold                              Equal to serial GHASH, 1 to 19 blocks
   IPv4 checksum                          2000 random headers against a full
                                          recomputation, over 100 of them giving
                                          0x0000
   Classification                         Five outer header forms encrypted, 17
                                          other frames passed with a valid and an
                                          invalid SA, limits at UDP length 30 and
                                          U + 8 bytes
   Frames cut before U + 8                Every length from 1 to U + 7 in five
                                          header forms, plain, as an IPv4 first
                                          fragment and with UDP length 29, each
                                          between two encrypted frames, on valid,
                                          invalid and exhausted SAs, and the same
                                          frames at U + 8 bytes
   SecTAG                                 TCI for eight ATTR values, SL at 2, 16,
                                          47, 48 and 1400 bytes, PN and SCI fields
   Transform                              Decryption by ``AESGCM`` for five header
                                          forms, two SecTAG sizes and seven lengths
   Rewrites                               Lengths, checksum and every unchanged byte
   Packet numbers and counters            Consecutive PNs across the 32-bit
                                          boundary, exhaustion, discards, wrap
   Length mismatch                        Short, short before the secure data and
                                          long frames, and the frame after each
   Case file                              Regenerated text equal to the file, replay
                                          through the model, decryption by
                                          ``AESGCM`` and coverage of section 5
   ====================================== ===========================================

Each vector test was seen to fail against copies of the model with one fault
put in (S-box constant, GHASH reduction polynomial, MixColumns, key schedule,
first counter, lane fold, checksum update). The Annex C tests were not run
against those copies. They were seen to fail with one digit changed in an
expected ICV, in expected Secure Data and in an SCI. The results of the last
run are below.

.. table:: Test results

   ============================================== ============================
   Command                                        Result
   ============================================== ============================
   ``python3 -m pytest -q tests/test_model.py``   214 passed, 0 failed
   ``python3 model/gen_cases.py``                 73 frames, 71 kB, unchanged
   ============================================== ============================

5 Case File
===========

``model/gen_cases.py`` writes ``tests/cases/frames.txt`` for the top-level
testbench. The file is deterministic for its seed, which its first line
gives. Tokens are separated by white space, all values are hexadecimal except
lengths, and a line that starts with ``#`` is a comment. The records are
listed below.

.. table:: Case file records

   ========================================= ==================================================
   Record                                    Meaning
   ========================================= ==================================================
   ``sa`` idx attr key h1 h2 h3 h4 salt      Program SA idx (2 digits). attr is ATTR bits 5:0
   ssci pn sci                               (2), key has 64 digits, H to H^4 32 each, salt 24,
                                             SSCI 8, next PN 16 and SCI 16, all big-endian
                                             numbers as in the register map.
   ``frame`` sa length bytes                 Input frame on SA sa (2 digits), length in
                                             decimal, then that many 2-digit bytes
   ``expect`` error length bytes             Expected output with ``m_axis_tuser`` error
                                             (0 or 1). Length 0 means the frame is discarded.
   ``end``                                   Last line
   ========================================= ==================================================

Every ``sa`` record comes before the first ``frame``. Each ``frame`` is
followed by its ``expect``. Expected outputs are those of the model run in
file order, so the PNs advance from the values in the ``sa`` records, and a
comment before ``end`` gives the final counters.

The file holds 73 frames. They cover IPv4 with IHL 5 and 15, IPv4 and IPv6
with and without an 802.1Q tag, every last block length from 1 to 16 bytes,
n from 1 to 12, SL on both sides of 48, both SecTAG sizes, eleven frames that
are not VXLAN, VXLAN frames on invalid SAs, an SA whose PN starts at
2^64 - 2, four frames back to back across the 32-bit PN boundary, short and
long length mismatches, and frames of 300 to 1500 bytes. The last 22 frames
end before U + 8: a VXLAN frame, an IPv4 first fragment and a frame with UDP
length 29, each cut inside the Ethernet header, inside the IP header, inside
the UDP destination port, after it, inside the UDP length and inside the
checksum, and followed by an encrypted frame on the same SA, then one such
frame on an invalid SA. They were added after the others, so the earlier
frames and their expected outputs are unchanged.
