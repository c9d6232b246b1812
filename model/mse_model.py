# ============================================================================
# mse_model.py
# Reference model of the MSE-TX frame transform
# ============================================================================
from dataclasses import dataclass, field

SA_COUNT = 256
PN_LIMIT = (1 << 64) - 1
COUNTER_MASK = (1 << 32) - 1

ETHERTYPE_VLAN = 0x8100
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
ETHERTYPE_MACSEC = 0x88E5
VXLAN_PORT = 4789
PROTOCOL_UDP = 17

# UDP header, VXLAN header, inner DA and SA
UDP_TO_SECURE_DATA = 28
ICV_BYTES = 16
SHORT_LENGTH_LIMIT = 48

ATTR_VALID = 0x01
ATTR_SC = 0x08
ATTR_ES = 0x10
ATTR_SCB = 0x20


# ============================================================================
# AES-256
# ============================================================================

def gf256_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11B
        b >>= 1
    return product


def _rotate_byte(value, count):
    return ((value << count) | (value >> (8 - count))) & 0xFF


def _make_sbox():
    sbox = []
    for value in range(256):
        # inverse as value^254, zero maps to zero
        inverse = 1
        for _ in range(254):
            inverse = gf256_multiply(inverse, value)
        if value == 0:
            inverse = 0
        affine = inverse
        for count in range(1, 5):
            affine ^= _rotate_byte(inverse, count)
        sbox.append(affine ^ 0x63)
    return sbox


SBOX = _make_sbox()


def _xtime(value):
    value <<= 1
    return value ^ 0x11B if value & 0x100 else value


def expand_key(key):
    if len(key) != 32:
        raise ValueError("AES-256 key must be 32 bytes")

    words = [list(key[4 * i:4 * i + 4]) for i in range(8)]
    round_constant = 1
    for i in range(8, 60):
        temp = list(words[i - 1])
        if i % 8 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= round_constant
            round_constant = _xtime(round_constant)
        elif i % 8 == 4:
            temp = [SBOX[b] for b in temp]
        words.append([a ^ b for a, b in zip(words[i - 8], temp)])

    return [sum(words[4 * r:4 * r + 4], []) for r in range(15)]


class Aes256:
    def __init__(self, key):
        self.round_keys = expand_key(bytes(key))

    def encrypt_block(self, block):
        # state byte r + 4c is row r, column c
        state = [b ^ k for b, k in zip(block, self.round_keys[0])]
        for round_index in range(1, 15):
            state = [SBOX[b] for b in state]
            state = [state[(r + 4 * (c + r)) % 16] for c in range(4) for r in range(4)]
            if round_index != 14:
                state = _mix_columns(state)
            state = [b ^ k for b, k in zip(state, self.round_keys[round_index])]
        return bytes(state)


def _mix_columns(state):
    mixed = []
    for c in range(4):
        a = state[4 * c:4 * c + 4]
        total = a[0] ^ a[1] ^ a[2] ^ a[3]
        for r in range(4):
            mixed.append(a[r] ^ total ^ _xtime(a[r] ^ a[(r + 1) % 4]))
    return mixed


# ============================================================================
# GHASH
# ============================================================================

GHASH_REDUCTION = 0xE1 << 120


def gf128_multiply(x, y):
    # bit 127 of the integer is the first bit of the block, as in GCM
    product = 0
    v = y
    for i in range(127, -1, -1):
        if (x >> i) & 1:
            product ^= v
        if v & 1:
            v = (v >> 1) ^ GHASH_REDUCTION
        else:
            v >>= 1
    return product


def to_blocks(data):
    padded = bytes(data) + bytes(-len(data) % 16)
    return [int.from_bytes(padded[i:i + 16], "big") for i in range(0, len(padded), 16)]


def ghash(hash_key, blocks):
    accumulator = 0
    for block in blocks:
        accumulator = gf128_multiply(accumulator ^ block, hash_key)
    return accumulator


def hash_powers(hash_key):
    powers = [hash_key]
    for _ in range(3):
        powers.append(gf128_multiply(powers[-1], hash_key))
    return powers


def lane_ghash(powers, blocks):
    # Block p goes to lane p mod 4. A lane multiplies by H^4 and closes with
    # H^k, k = N - p of its last block, using the powers as written.
    count = len(blocks)
    total = 0
    for lane in range(4):
        positions = range(lane, count, 4)
        accumulator = 0
        for p in positions:
            power = count - p if p + 4 >= count else 4
            accumulator = gf128_multiply(accumulator ^ blocks[p], powers[power - 1])
        total ^= accumulator
    return total


# ============================================================================
# GCM
# ============================================================================

def _counter_block(iv, counter):
    return bytes(iv) + counter.to_bytes(4, "big")


def gcm_keystream(cipher, iv, length):
    stream = bytearray()
    counter = 2
    while len(stream) < length:
        stream += cipher.encrypt_block(_counter_block(iv, counter))
        counter = (counter + 1) & 0xFFFFFFFF
    return bytes(stream[:length])


def length_block(aad_length, text_length):
    return ((8 * aad_length) << 64) | (8 * text_length)


def gcm_encrypt(key, iv, plaintext, aad=b"", powers=None):
    """Return (ciphertext, tag) for a 96-bit IV.

    Without powers, H = E(K, 0^128) and GHASH is serial. With powers
    (H, H^2, H^3, H^4 as integers), the hash is folded over four lanes.
    """
    if len(iv) != 12:
        raise ValueError("IV must be 96 bits")
    cipher = key if isinstance(key, Aes256) else Aes256(key)

    keystream = gcm_keystream(cipher, iv, len(plaintext))
    ciphertext = bytes(a ^ b for a, b in zip(plaintext, keystream))

    blocks = to_blocks(aad) + to_blocks(ciphertext) + [length_block(len(aad), len(ciphertext))]
    if powers is None:
        hash_key = int.from_bytes(cipher.encrypt_block(bytes(16)), "big")
        digest = ghash(hash_key, blocks)
    else:
        digest = lane_ghash(powers, blocks)

    mask = int.from_bytes(cipher.encrypt_block(_counter_block(iv, 1)), "big")
    return ciphertext, (digest ^ mask).to_bytes(16, "big")


# ============================================================================
# Outer headers
# ============================================================================

@dataclass
class Layout:
    ethertype: int
    ip_offset: int
    udp_offset: int
    udp_length: int

    @property
    def inner_offset(self):
        return self.udp_offset + 16

    @property
    def data_offset(self):
        return self.udp_offset + 16 + 12

    @property
    def secure_length(self):
        return self.udp_length - UDP_TO_SECURE_DATA

    @property
    def expected_length(self):
        return self.udp_offset + self.udp_length


def _word(frame, offset):
    return int.from_bytes(frame[offset:offset + 2], "big")


MALFORMED = "malformed"


def classify(frame):
    """Return the Layout of a VXLAN frame, MALFORMED, or None for any other frame."""
    if len(frame) < 14:
        return None
    ethertype = _word(frame, 12)
    ip_offset = 14
    if ethertype == ETHERTYPE_VLAN:
        if len(frame) < 18:
            return None
        ethertype = _word(frame, 16)
        ip_offset = 18

    if ethertype == ETHERTYPE_IPV4:
        if len(frame) < ip_offset + 20:
            return None
        version = frame[ip_offset] >> 4
        ihl = frame[ip_offset] & 0x0F
        flags_fragment = _word(frame, ip_offset + 6)
        if version != 4 or ihl < 5 or frame[ip_offset + 9] != PROTOCOL_UDP:
            return None
        if flags_fragment & 0x1FFF:
            return None
        first_fragment = bool(flags_fragment & 0x2000)
        udp_offset = ip_offset + 4 * ihl
    elif ethertype == ETHERTYPE_IPV6:
        if len(frame) < ip_offset + 40:
            return None
        if frame[ip_offset] >> 4 != 6 or frame[ip_offset + 6] != PROTOCOL_UDP:
            return None
        udp_offset = ip_offset + 40
        first_fragment = False
    else:
        return None

    # A frame that ends before U + 8 holds no inner byte, so it is passed
    # even when it is a first fragment or its UDP length is below 30.
    if len(frame) < udp_offset + 8:
        return None
    udp_length = _word(frame, udp_offset + 4)
    if _word(frame, udp_offset + 2) != VXLAN_PORT:
        return None

    # A VXLAN fragment or a short UDP length is discarded, never passed in clear.
    if first_fragment or udp_length < 30:
        return MALFORMED
    return Layout(ethertype, ip_offset, udp_offset, udp_length)


def ones_complement_add(a, b):
    total = a + b
    return (total & 0xFFFF) + (total >> 16)


def ipv4_checksum(header):
    """Full recomputation with the checksum field taken as zero."""
    total = 0
    for offset in range(0, len(header), 2):
        if offset != 10:
            total = ones_complement_add(total, _word(header, offset))
    return ~total & 0xFFFF


def checksum_update(checksum, old_value, new_value):
    # RFC 1624 equation 3, HC' = ~(~HC + ~m + m')
    total = ones_complement_add(~checksum & 0xFFFF, ~old_value & 0xFFFF)
    total = ones_complement_add(total, new_value)
    return ~total & 0xFFFF


def rewrite_outer(headers, layout, added):
    out = bytearray(headers)
    ip = layout.ip_offset
    udp = layout.udp_offset

    if layout.ethertype == ETHERTYPE_IPV4:
        old_length = _word(out, ip + 2)
        new_length = (old_length + added) & 0xFFFF
        checksum = checksum_update(_word(out, ip + 10), old_length, new_length)
        out[ip + 2:ip + 4] = new_length.to_bytes(2, "big")
        out[ip + 10:ip + 12] = checksum.to_bytes(2, "big")
    else:
        payload_length = (_word(out, ip + 4) + added) & 0xFFFF
        out[ip + 4:ip + 6] = payload_length.to_bytes(2, "big")

    udp_length = (_word(out, udp + 4) + added) & 0xFFFF
    out[udp + 4:udp + 6] = udp_length.to_bytes(2, "big")
    out[udp + 6:udp + 8] = bytes(2)
    return bytes(out)


# ============================================================================
# Engine state
# ============================================================================

@dataclass
class SecureAssociation:
    attr: int = 0
    key: bytes = bytes(32)
    powers: list = field(default_factory=lambda: [0, 0, 0, 0])
    salt: int = 0
    ssci: int = 0
    pn: int = 0
    sci: int = 0
    cipher: Aes256 = None

    @property
    def valid(self):
        return bool(self.attr & ATTR_VALID)

    @property
    def an(self):
        return (self.attr >> 1) & 0x3

    @property
    def sc(self):
        return bool(self.attr & ATTR_SC)

    def iv(self, pn):
        value = self.salt ^ ((self.ssci << 64) | pn)
        return value.to_bytes(12, "big")

    def sectag(self, pn, secure_length):
        tci = 0x0C | self.an
        tci |= 0x40 if self.attr & ATTR_ES else 0
        tci |= 0x20 if self.attr & ATTR_SC else 0
        tci |= 0x10 if self.attr & ATTR_SCB else 0
        short_length = secure_length if secure_length < SHORT_LENGTH_LIMIT else 0
        tag = ETHERTYPE_MACSEC.to_bytes(2, "big") + bytes([tci, short_length])
        tag += (pn & 0xFFFFFFFF).to_bytes(4, "big")
        if self.sc:
            tag += self.sci.to_bytes(8, "big")
        return tag


@dataclass
class Result:
    data: bytes
    error: int


class Engine:
    def __init__(self):
        self.associations = [SecureAssociation() for _ in range(SA_COUNT)]
        self.encrypted = 0
        self.bypassed = 0
        self.discarded = 0

    def program(self, index, attr, key, salt, ssci, pn, sci, powers=None):
        """Load every row of one SA. Powers default to those of E(K, 0)."""
        association = self.associations[index]
        association.key = bytes(key)
        association.cipher = Aes256(key)
        if powers is None:
            hash_key = int.from_bytes(association.cipher.encrypt_block(bytes(16)), "big")
            powers = hash_powers(hash_key)
        association.powers = list(powers)
        association.salt = salt
        association.ssci = ssci
        association.pn = pn
        association.sci = sci
        association.attr = attr & 0x3F
        return association

    def process(self, frame, index, valid_changed=False):
        """Transform one input frame. Return a Result, or None if discarded.

        valid_changed marks a frame whose SA had VALID changed between its
        first beat and its classification.
        """
        frame = bytes(frame)
        layout = classify(frame)
        if layout is None:
            self.bypassed = (self.bypassed + 1) & COUNTER_MASK
            return Result(frame, 0)

        if layout == MALFORMED:
            self.discarded = (self.discarded + 1) & COUNTER_MASK
            return None

        association = self.associations[index]
        if not association.valid or association.pn == PN_LIMIT or valid_changed:
            self.discarded = (self.discarded + 1) & COUNTER_MASK
            return None

        pn = association.pn
        association.pn += 1
        self.encrypted = (self.encrypted + 1) & COUNTER_MASK
        return self._encrypt(frame, layout, association, pn)

    def _encrypt(self, frame, layout, association, pn):
        inner = layout.inner_offset
        data = layout.data_offset
        secure_length = layout.secure_length
        sectag = association.sectag(pn, secure_length)
        headers = rewrite_outer(frame[:inner], layout, len(sectag) + ICV_BYTES)
        addresses = frame[inner:data]
        iv = association.iv(pn)

        if len(frame) == layout.expected_length:
            ciphertext, icv = gcm_encrypt(association.cipher, iv, frame[data:],
                                          addresses + sectag, association.powers)
            return Result(headers + addresses + sectag + ciphertext + icv, 0)

        # Length mismatch. The SecTAG goes in only ahead of a secure data
        # byte, and bytes past the UDP length are sent as zero.
        if len(frame) <= data:
            return Result(headers + frame[inner:], 1)
        received = frame[data:]
        keystream = gcm_keystream(association.cipher, iv, min(len(received), secure_length))
        ciphertext = bytes(a ^ b for a, b in zip(received, keystream))
        ciphertext += bytes(len(received) - len(ciphertext))
        return Result(headers + addresses + sectag + ciphertext, 1)
