# ============================================================================
# test_model.py
# Checks of the MSE-TX reference model
# ============================================================================
import os
import random
import sys

import pytest
from cryptography.hazmat.primitives.ciphers.aead import AESGCM

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases
import mse_model as model

CASE_FILE = os.path.join(ROOT, "tests", "cases", "frames.txt")


# ============================================================================
# Published vectors
# ============================================================================

def test_sbox_example():
    # FIPS-197, Section 5.1.1
    assert model.SBOX[0x53] == 0xED
    assert model.SBOX[0x00] == 0x63


def test_aes256_fips197_appendix_c3():
    key = bytes.fromhex("000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f")
    plaintext = bytes.fromhex("00112233445566778899aabbccddeeff")
    expected = bytes.fromhex("8ea2b7ca516745bfeafc49904b496089")
    assert model.Aes256(key).encrypt_block(plaintext) == expected


def test_aes256_sp800_38a_f15():
    # NIST SP 800-38A, Appendix F.1.5, ECB-AES256.Encrypt
    cipher = model.Aes256(bytes.fromhex(
        "603deb1015ca71be2b73aef0857d77811f352c073b6108d72d9810a30914dff4"))
    blocks = [
        ("6bc1bee22e409f96e93d7e117393172a", "f3eed1bdb5d2a03c064b5a7e3db181f8"),
        ("ae2d8a571e03ac9c9eb76fac45af8e51", "591ccb10d410ed26dc5ba74a31362870"),
        ("30c81c46a35ce411e5fbc1191a0a52ef", "b6ed21b99ca6f4f9f153e7b1beafed1d"),
        ("f69f2445df4f9b17ad2b417be66c3710", "23304b7a39f9f3ff067d8d8f9e24ecc7"),
    ]
    for plaintext, expected in blocks:
        assert cipher.encrypt_block(bytes.fromhex(plaintext)).hex() == expected


# McGrew and Viega, "The Galois/Counter Mode of Operation (GCM)",
# Appendix B, test cases 13 to 16
GCM_KEY_15 = "feffe9928665731c6d6a8f9467308308feffe9928665731c6d6a8f9467308308"
GCM_PLAINTEXT_15 = (
    "d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72"
    "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b391aafd255")
GCM_CIPHERTEXT_15 = (
    "522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa"
    "8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662898015ad")

GCM_CASES = [
    ("13", "00" * 32, "00" * 12, "", "",
     "dc95c078a2408989ad48a21492842087", "", "530f8afbc74536b9a963b4f1c4cb738b"),
    ("14", "00" * 32, "00" * 12, "00" * 16, "",
     "dc95c078a2408989ad48a21492842087", "cea7403d4d606b6e074ec5d3baf39d18",
     "d0d1c8a799996bf0265b98b5d48ab919"),
    ("15", GCM_KEY_15, "cafebabefacedbaddecaf888", GCM_PLAINTEXT_15, "",
     "acbef20579b4b8ebce889bac8732dad7", GCM_CIPHERTEXT_15,
     "b094dac5d93471bdec1a502270e3cc6c"),
    ("16", GCM_KEY_15, "cafebabefacedbaddecaf888", GCM_PLAINTEXT_15[:120],
     "feedfacedeadbeeffeedfacedeadbeefabaddad2",
     "acbef20579b4b8ebce889bac8732dad7", GCM_CIPHERTEXT_15[:120],
     "76fc6ece0f4e1768cddf8853bb2d551b"),
]


@pytest.mark.parametrize("name,key,iv,plaintext,aad,hash_key,ciphertext,tag", GCM_CASES,
                         ids=[case[0] for case in GCM_CASES])
def test_gcm_mcgrew_viega(name, key, iv, plaintext, aad, hash_key, ciphertext, tag):
    key = bytes.fromhex(key)
    cipher = model.Aes256(key)
    assert cipher.encrypt_block(bytes(16)).hex() == hash_key

    result = model.gcm_encrypt(key, bytes.fromhex(iv), bytes.fromhex(plaintext), bytes.fromhex(aad))
    assert result == (bytes.fromhex(ciphertext), bytes.fromhex(tag))

    powers = model.hash_powers(int(hash_key, 16))
    result = model.gcm_encrypt(key, bytes.fromhex(iv), bytes.fromhex(plaintext),
                               bytes.fromhex(aad), powers)
    assert result == (bytes.fromhex(ciphertext), bytes.fromhex(tag))


def test_checksum_update_rfc1624_example():
    # RFC 1624, Section 4: m = 0x5555 becomes 0x3285, the rest sums to 0xCD7A
    assert model.checksum_update(0xDD2F, 0x5555, 0x3285) == 0x0000


# ============================================================================
# MACsec test vectors
# ============================================================================

# IEEE Std 802.1AE-2018, Annex C, the frames of C.1 to C.8 (MAC DA, MAC SA,
# User Data, SecTAG) and the 256-bit SAK and hash key H of each
USER_DATA_HEAD = "08000F101112131415161718191A1B1C1D1E1F202122232425262728292A2B2C"

ANNEX_C_FRAMES = {
    "C.1": ("D609B1F05663", "7A0D46DF998D", USER_DATA_HEAD + "2D2E2F30313233340001",
            "88E5222AB2C2846512153524C0895E81"),
    "C.2": ("E20106D7CD0D", "F0761E8DCD3D", USER_DATA_HEAD + "2D2E2F303132333435363738393A0003",
            "88E5400076D457ED"),
    "C.3": ("84C5D513D2AA", "F6E5BBD27277",
            USER_DATA_HEAD + "2D2E2F303132333435363738393A3B3C3D3E3F0005",
            "88E523008932D6127CFDE9F9E33724C6"),
    "C.4": ("68F2E77696CE", "7AE8E2CA4EC5",
            USER_DATA_HEAD + "2D2E2F303132333435363738393A3B3C3D3E3F404142434445464748494A4B4C"
            "4D0007",
            "88E541002E58495C"),
    "C.5": ("E20106D7CD0D", "F0761E8DCD3D", USER_DATA_HEAD + "2D2E2F30313233340004",
            "88E54C2A76D457ED"),
    "C.6": ("D609B1F05663", "7A0D46DF998D", USER_DATA_HEAD + "2D2E2F303132333435363738393A0002",
            "88E52E00B2C2846512153524C0895E81"),
    "C.7": ("84C5D513D2AA", "F6E5BBD27277", USER_DATA_HEAD + "2D2E2F303132333435363738393A3B0006",
            "88E52F008932D6127CFDE9F9E33724C6"),
    "C.8": ("68F2E77696CE", "7AE8E2CA4EC5",
            USER_DATA_HEAD + "2D2E2F303132333435363738393A3B3C3D3E3F404142434445464748490008",
            "88E54D002E58495C"),
}

ANNEX_C_KEYS = {
    "C.1": ("E3C08A8F06C6E3AD95A70557B23F75483CE33021A9C72B7025666204C69C0B72",
            "286D73994EA0BA3CFD1F52BF06A8ACF2"),
    "C.2": ("691D3EE909D7F54167FD1CA0B5D769081F2BDE1AEE655FDBAB80BD5295AE6BE7",
            "1E693C484AB894B26669BC12E6D5D776"),
    "C.3": ("83C093B58DE7FFE1C0DA926AC43FB3609AC1C80FEE1B624497EF942E2F79A823",
            "D03D3B51FDF2AACB3A165D7DC362D929"),
    "C.4": ("4C973DBC7364621674F8B5B89E5C15511FCED9216490FB1C1A2CAA0FFE0407E5",
            "9A5E559A96459C21E43C0DFF0FA426F3"),
    "C.5": ("691D3EE909D7F54167FD1CA0B5D769081F2BDE1AEE655FDBAB80BD5295AE6BE7",
            "1E693C484AB894B26669BC12E6D5D776"),
    "C.6": ("E3C08A8F06C6E3AD95A70557B23F75483CE33021A9C72B7025666204C69C0B72",
            "286D73994EA0BA3CFD1F52BF06A8ACF2"),
    "C.7": ("83C093B58DE7FFE1C0DA926AC43FB3609AC1C80FEE1B624497EF942E2F79A823",
            "D03D3B51FDF2AACB3A165D7DC362D929"),
    "C.8": ("4C973DBC7364621674F8B5B89E5C15511FCED9216490FB1C1A2CAA0FFE0407E5",
            "9A5E559A96459C21E43C0DFF0FA426F3"),
}

# XPN parameters, the same in every XPN case
ANNEX_C_SSCI = 0x7A30C118
ANNEX_C_PN_HIGH = 0xB0DF459C
ANNEX_C_SALT = 0xE630E81A48DE86A21C66FA6D

# section, Secure Data of an encrypted frame, ICV
GCM_AES_256_CASES = [
    ("C.1.2", "", "2F0BC5AF409E06D609EA8B7D0FA5EA50"),
    ("C.2.2", "", "35217C774BBC31B63166BCF9D4ABED07"),
    ("C.3.2", "", "6EE160E8FAECA4B36C86B234920CA975"),
    ("C.4.2", "", "00BDA1B7E87608BCBF470F12157F4C07"),
    ("C.5.2", "C1623F55730C93533097ADDAD25664966125352B43ADACBD61C5EF3AC90B5BEE"
              "929CE4630EA79F6CE519",
     "12AF39C2D1FDC2051F8B7B3C9D397EF2"),
    ("C.6.2", "E2006EB42F5277022D9B19925BC419D7A592666C925FE2EF718EB4E308EFEAA7"
              "C5273B394118860A5BE2A97F56AB7836",
     "5CA597CDBB3EDB8D1A1151EA0AF7B436"),
    ("C.7.2", "110222FF8050CBECE66A813AD09A73ED7A9A089C106B959389168ED6E8698EA9"
              "02EB1277DBEC2E68E473155A15A7DAEED4",
     "A10F4E05139C23DF00B3AADC71F0596A"),
    ("C.8.2", "BA8AE31BC506486D6873E4FCE460E7DC57591FF00611F31C3834FE1C04AD80B6"
              "6803AFCF5B27E6333FA67C99DA47C2F0CED68D531BD741A943CFF7A6713BD0",
     "2611CD7DAA01D61C5C886DC1A8170107"),
]

XPN_256_INTEGRITY_CASES = [
    ("C.1.4", "4DBD2F6A754A6CF728CC129BA6931577"),
    ("C.2.4", "AC21957B8312AB3C99AB46849879C3F3"),
    ("C.3.4", "84BAC8E53D1EA355A5C7D334840AE962"),
    ("C.4.4", "04249A208A65B96B3F3263004CFD867D"),
]

XPN_256_CONFIDENTIALITY_CASES = [
    ("C.5.4", "88D9F7D1F1578EE34BA7B1ABC89893EF1D3398C9F1DD3E47FBD8553E0FF786EF"
              "5699EB01EA10420D0EBD",
     "39A0E273C4C7F95ED843207D7A497DFA"),
    ("C.6.4", "3EB04A4BBF54C6EB1222A9AEA00C38687F6C3520D976A3B694800650CE6585E6"
              "20A4191917D2A605D870C78D2752CE49",
     "3B442AC0C816D7ABD70AD65C25D46413"),
    # Table C-42 and the computation below it disagree on the last 17 octets
    # of Secure Data, so only the first 32 are compared.
    ("C.7.4", "0996E0C9A55774E0A792304E7DC150BD67FD747DD1B9419594BF373D4ACE8F87",
     "802F050E691F11A2D9B358F6994184F5"),
    ("C.8.4", "B0FEA36318B9B36466C46E9E1BDA1A266858196E7E70D882AE70475668CDE4EC"
              "883F6AC2369F284BED1FE32F42092FDFF5868A3C64E5615192A7A3760B34BC",
     "85692CD815B664711AEF911DF78D7F46"),
]


def annex_c_frame(section):
    return [bytes.fromhex(field) for field in ANNEX_C_FRAMES[section[:3]]]


def annex_c_keys(section):
    key, hash_key = ANNEX_C_KEYS[section[:3]]
    return bytes.fromhex(key), int(hash_key, 16)


def annex_c_sci(sa, sectag):
    if sectag[2] & 0x20:
        return sectag[8:16]
    # ES is set wherever SC is clear, so the SCI is the MAC SA and port 1
    assert sectag[2] & 0x40
    return sa + b"\x00\x01"


def annex_c_pn(sectag):
    return (ANNEX_C_PN_HIGH << 32) | int.from_bytes(sectag[4:8], "big")


@pytest.mark.parametrize("section,secure_data,icv", GCM_AES_256_CASES,
                         ids=[case[0] for case in GCM_AES_256_CASES])
def test_annex_c_gcm_aes_256(section, secure_data, icv):
    # The engine forms only the XPN IV, so this suite is checked at the GCM
    # level with the IV built from the SCI and the 32-bit PN.
    key, hash_key = annex_c_keys(section)
    da, sa, user_data, sectag = annex_c_frame(section)
    assert int.from_bytes(model.Aes256(key).encrypt_block(bytes(16)), "big") == hash_key

    iv = annex_c_sci(sa, sectag) + sectag[4:8]
    if sectag[2] & 0x08:
        plaintext, aad = user_data, da + sa + sectag
    else:
        plaintext, aad = b"", da + sa + sectag + user_data
    expected = (bytes.fromhex(secure_data), bytes.fromhex(icv))
    assert model.gcm_encrypt(key, iv, plaintext, aad) == expected
    assert model.gcm_encrypt(key, iv, plaintext, aad, model.hash_powers(hash_key)) == expected


@pytest.mark.parametrize("section,icv", XPN_256_INTEGRITY_CASES,
                         ids=[case[0] for case in XPN_256_INTEGRITY_CASES])
def test_annex_c_xpn_256_integrity(section, icv):
    # The engine always encrypts, so integrity-only frames go through the
    # model's own IV formation and GCM instead.
    key, hash_key = annex_c_keys(section)
    da, sa, user_data, sectag = annex_c_frame(section)
    association = model.SecureAssociation(salt=ANNEX_C_SALT, ssci=ANNEX_C_SSCI)
    iv = association.iv(annex_c_pn(sectag))

    aad = da + sa + sectag + user_data
    result = model.gcm_encrypt(key, iv, b"", aad, model.hash_powers(hash_key))
    assert result == (b"", bytes.fromhex(icv))


@pytest.mark.parametrize("section,secure_data,icv", XPN_256_CONFIDENTIALITY_CASES,
                         ids=[case[0] for case in XPN_256_CONFIDENTIALITY_CASES])
def test_annex_c_xpn_256_engine(section, secure_data, icv):
    key, hash_key = annex_c_keys(section)
    da, sa, user_data, sectag = annex_c_frame(section)
    secure_data = bytes.fromhex(secure_data)

    # SA row from the TCI
    tci = sectag[2]
    attr = model.ATTR_VALID | (tci & 0x03) << 1
    attr |= model.ATTR_ES if tci & 0x40 else 0
    attr |= model.ATTR_SC if tci & 0x20 else 0
    attr |= model.ATTR_SCB if tci & 0x10 else 0
    sci = int.from_bytes(annex_c_sci(sa, sectag), "big")
    engine = model.Engine()
    engine.program(3, attr, key, ANNEX_C_SALT, ANNEX_C_SSCI, annex_c_pn(sectag), sci)
    assert engine.associations[3].powers[0] == hash_key

    # vector frame as the inner frame of a VXLAN packet
    inner = udp_offset_of({}) + 16
    data = frame(len(user_data))[:inner] + da + sa + user_data
    result = engine.process(data, 3)
    protected = result.data[inner:]
    header = da + sa + sectag

    assert result.error == 0
    assert len(protected) == len(header) + len(user_data) + 16
    assert protected[:len(header) + len(secure_data)] == header + secure_data
    assert protected[-16:] == bytes.fromhex(icv)


# ============================================================================
# Cross-checks
# ============================================================================

def test_gcm_random_against_cryptography():
    rng = random.Random(1)
    for _ in range(200):
        key = rng.randbytes(32)
        iv = rng.randbytes(12)
        plaintext = rng.randbytes(rng.randrange(0, 97))
        aad = rng.randbytes(rng.choice([0, 1, 15, 16, 20, 28, rng.randrange(0, 48)]))
        expected = AESGCM(key).encrypt(iv, plaintext, aad)

        ciphertext, tag = model.gcm_encrypt(key, iv, plaintext, aad)
        assert ciphertext + tag == expected


def test_gf128_identity_and_commutation():
    rng = random.Random(2)
    one = 1 << 127
    for _ in range(50):
        x = rng.getrandbits(128)
        y = rng.getrandbits(128)
        assert model.gf128_multiply(x, one) == x
        assert model.gf128_multiply(x, y) == model.gf128_multiply(y, x)
        assert model.gf128_multiply(x, 0) == 0


def test_lane_ghash_equals_serial_ghash():
    rng = random.Random(3)
    for count in range(1, 20):
        hash_key = rng.getrandbits(128)
        blocks = [rng.getrandbits(128) for _ in range(count)]
        powers = model.hash_powers(hash_key)
        assert powers[3] == model.gf128_multiply(model.gf128_multiply(hash_key, hash_key),
                                                 model.gf128_multiply(hash_key, hash_key))
        assert model.lane_ghash(powers, blocks) == model.ghash(hash_key, blocks)


def full_ipv4_checksum(header):
    total = sum(int.from_bytes(header[i:i + 2], "big") for i in range(0, len(header), 2)
                if i != 10)
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return 0xFFFF - total


def test_checksum_update_equals_recomputation():
    rng = random.Random(4)
    zero_results = 0
    for trial in range(2000):
        ihl = rng.choice([5, 6, 15])
        added = rng.choice([24, 32])
        header = bytearray(rng.randbytes(4 * ihl))
        if trial % 4 == 0:
            # choose the length so that the new checksum is 0x0000
            header[2:4] = bytes(2)
            new_length = full_ipv4_checksum(header)
            header[2:4] = ((new_length - added) & 0xFFFF).to_bytes(2, "big")
        header[10:12] = full_ipv4_checksum(header).to_bytes(2, "big")
        old_length = int.from_bytes(header[2:4], "big")
        new_length = (old_length + added) & 0xFFFF
        updated = model.checksum_update(int.from_bytes(header[10:12], "big"), old_length, new_length)

        header[2:4] = new_length.to_bytes(2, "big")
        assert updated == full_ipv4_checksum(header)
        zero_results += updated == 0
    assert zero_results > 100


# ============================================================================
# Frame helpers
# ============================================================================

KEY = bytes(range(0x40, 0x60))
SALT = 0x0123456789ABCDEF01234567
SSCI = 0x89ABCDEF
SCI = 0x0011223344550001


def new_engine(index=3, attr=0x01, pn=1):
    engine = model.Engine()
    engine.program(index, attr, KEY, SALT, SSCI, pn, SCI)
    return engine


def frame(secure_length, seed=0, **options):
    return gen_cases.vxlan_frame(random.Random(seed), secure_length, **options)


def udp_offset_of(options):
    offset = 14 + (4 if options.get("vlan") is not None else 0)
    return offset + (40 if options.get("ip", 4) == 6 else 4 * options.get("ihl", 5))


def expected_iv(pn):
    return bytes(a ^ b for a, b in zip(SALT.to_bytes(12, "big"),
                                       SSCI.to_bytes(4, "big") + pn.to_bytes(8, "big")))


def word(data, offset):
    return int.from_bytes(data[offset:offset + 2], "big")


OUTER_CASES = [
    dict(ip=4),
    dict(ip=4, ihl=15),
    dict(ip=4, vlan=0x0064),
    dict(ip=6),
    dict(ip=6, vlan=0x0FFF),
]
OUTER_IDS = ["ipv4", "ipv4_ihl15", "ipv4_vlan", "ipv6", "ipv6_vlan"]


# ============================================================================
# Classification
# ============================================================================

@pytest.mark.parametrize("options", OUTER_CASES, ids=OUTER_IDS)
def test_vxlan_frames_are_encrypted(options):
    engine = new_engine()
    data = frame(40, **options)
    result = engine.process(data, 3)
    assert result.error == 0
    assert len(result.data) == len(data) + 24
    assert (engine.encrypted, engine.bypassed, engine.discarded) == (1, 0, 0)
    assert engine.associations[3].pn == 2


def edit(data, offset, value):
    data = bytearray(data)
    data[offset:offset + len(value)] = value
    return bytes(data)


def other_frames():
    rng = random.Random(5)
    base = frame(40)
    base6 = frame(40, ip=6)
    return [
        ("arp", gen_cases.arp_frame(rng)),
        ("one_byte", b"\x55"),
        ("empty_ethertype", base[:13]),
        ("port_4790", edit(base, 36, (4790).to_bytes(2, "big"))),
        ("port_swapped", edit(base, 34, base[36:38] + base[34:36])),
        ("fragment_offset", frame(40, flags_fragment=0x4001)),
        ("tcp", frame(40, protocol=6)),
        ("ihl_4", edit(base, 14, b"\x44")),
        ("version_6_in_ipv4", edit(base, 14, b"\x65")),
        ("ipv6_version_4", edit(base6, 14, bytes([0x40 | (base6[14] & 0x0F)]))),
        ("ipv6_next_header_0", frame(40, ip=6, protocol=0)),
        ("ends_in_udp_header", base[:41]),
        ("two_tags", base[:12] + b"\x81\x00\x00\x05" + frame(40, vlan=5)[12:]),
        ("service_tag", edit(frame(40, vlan=5), 12, b"\x88\xa8")),
    ]


@pytest.mark.parametrize("name,data", other_frames(), ids=[name for name, _ in other_frames()])
@pytest.mark.parametrize("attr", [0x01, 0x00])
def test_other_frames_pass_unchanged(name, data, attr):
    engine = new_engine(attr=attr)
    result = engine.process(data, 3)
    assert result.data == data
    assert result.error == 0
    assert (engine.encrypted, engine.bypassed, engine.discarded) == (0, 1, 0)
    assert engine.associations[3].pn == 1


def malformed_frames():
    base = frame(40)
    return [
        ("more_fragments", frame(40, flags_fragment=0x2000)),
        ("udp_length_29", frame(1)),
        ("udp_length_field_29", edit(base, 38, (29).to_bytes(2, "big"))),
    ]


@pytest.mark.parametrize("name,data", malformed_frames(), ids=[name for name, _ in malformed_frames()])
@pytest.mark.parametrize("attr", [0x01, 0x00])
def test_malformed_vxlan_frames_are_discarded(name, data, attr):
    engine = new_engine(attr=attr)
    assert engine.process(data, 3) is None
    assert (engine.encrypted, engine.bypassed, engine.discarded) == (0, 0, 1)
    assert engine.associations[3].pn == 1


def test_classification_limits():
    # UDP length 30 is the smallest VXLAN frame, U + 8 bytes the shortest
    engine = new_engine()
    result = engine.process(frame(2), 3)
    assert (result.error, len(result.data)) == (0, 64 + 24)

    base = frame(40)
    result = engine.process(base[:42], 3)
    assert result.error == 1
    assert len(result.data) == 42
    assert engine.encrypted == 2

    result = engine.process(edit(base, 20, b"\x00\x00"), 3)
    assert result.error == 0
    result = engine.process(edit(base, 20, b"\x40\x00"), 3)
    assert result.error == 0
    assert engine.encrypted == 4


# ============================================================================
# Frames that end before U + 8
# ============================================================================

CUT_CONDITIONS = [
    ("plain", 40, dict()),
    ("first_fragment", 40, dict(flags_fragment=0x2000)),
    ("udp_length_29", 1, dict()),
]


def cut_cases():
    cases = []
    for options, shape in zip(OUTER_CASES, OUTER_IDS):
        for condition, secure_length, extra in CUT_CONDITIONS:
            if extra and options.get("ip", 4) == 6:
                continue
            cases.append(("%s_%s" % (shape, condition), secure_length, dict(options, **extra)))
    return cases


@pytest.mark.parametrize("name,secure_length,options", cut_cases(), ids=[c[0] for c in cut_cases()])
def test_frames_cut_before_udp_header_end_pass(name, secure_length, options):
    # every end from the first byte to U + 7, each between two encrypted frames
    engine = new_engine()
    full = frame(secure_length, seed=len(name), **options)
    normal = frame(40, seed=7)
    end = udp_offset_of(options) + 8
    for length in range(1, end):
        before = engine.process(normal, 3)
        assert before.error == 0
        pn = engine.associations[3].pn

        cut = full[:length]
        result = engine.process(cut, 3)
        assert (result.data, result.error) == (cut, 0)
        assert engine.associations[3].pn == pn
        assert (engine.encrypted, engine.bypassed, engine.discarded) == (2 * length - 1, length, 0)

        after = engine.process(normal, 3)
        assert after.data[62:66] == bytes([0x88, 0xE5, 0x0C, 40])
        assert int.from_bytes(after.data[66:70], "big") == pn
    assert engine.associations[3].pn == 2 * end - 1


@pytest.mark.parametrize("attr", [0x01, 0x00])
@pytest.mark.parametrize("condition,secure_length,extra", CUT_CONDITIONS,
                         ids=[c[0] for c in CUT_CONDITIONS])
def test_frames_cut_before_udp_header_end_ignore_sa(condition, secure_length, extra, attr):
    engine = new_engine(attr=attr, pn=model.PN_LIMIT)
    full = frame(secure_length, seed=3, **extra)
    for length in (13, 20, 30, 34, 37, 38, 39, 40, 41):
        result = engine.process(full[:length], 3)
        assert (result.data, result.error) == (full[:length], 0)
    assert (engine.encrypted, engine.bypassed, engine.discarded) == (0, 9, 0)
    assert engine.associations[3].pn == model.PN_LIMIT


@pytest.mark.parametrize("condition,secure_length,extra,outcome", [
    ("plain", 40, dict(), "mismatch"),
    ("first_fragment", 40, dict(flags_fragment=0x2000), "discarded"),
    ("udp_length_29", 1, dict(), "discarded"),
    ("ipv6_udp_length_29", 1, dict(ip=6), "discarded"),
], ids=["plain", "first_fragment", "udp_length_29", "ipv6_udp_length_29"])
def test_frames_of_u_plus_8_bytes(condition, secure_length, extra, outcome):
    # one byte more than the cut frames: the whole UDP header is seen
    engine = new_engine()
    full = frame(secure_length, seed=4, **extra)
    length = udp_offset_of(extra) + 8
    assert engine.process(full[:length - 1], 3).data == full[:length - 1]
    result = engine.process(full[:length], 3)
    if outcome == "discarded":
        assert result is None
        assert (engine.encrypted, engine.bypassed, engine.discarded) == (0, 1, 1)
        assert engine.associations[3].pn == 1
    else:
        assert (result.error, len(result.data)) == (1, length)
        assert (engine.encrypted, engine.bypassed, engine.discarded) == (1, 1, 0)
        assert engine.associations[3].pn == 2


# ============================================================================
# SecTAG and transform
# ============================================================================

@pytest.mark.parametrize("attr,tci,size", [
    (0x01, 0x0C, 8),
    (0x03, 0x0D, 8),
    (0x05, 0x0E, 8),
    (0x07, 0x0F, 8),
    (0x09, 0x2C, 16),
    (0x11, 0x4C, 8),
    (0x21, 0x1C, 8),
    (0x3F, 0x7F, 16),
])
def test_sectag_bytes(attr, tci, size):
    pn = 0x123456789ABCDEF0
    engine = new_engine(attr=attr, pn=pn)
    data = frame(47)
    result = engine.process(data, 3)
    sectag = result.data[62:62 + size]

    expected = bytes([0x88, 0xE5, tci, 47, 0x9A, 0xBC, 0xDE, 0xF0])
    if size == 16:
        expected += bytes.fromhex("0011223344550001")
    assert sectag == expected
    assert len(result.data) == len(data) + size + 16
    assert result.data[50:62] == data[50:62]


@pytest.mark.parametrize("secure_length,short_length", [(2, 2), (16, 16), (47, 47), (48, 0), (1400, 0)])
def test_short_length_field(secure_length, short_length):
    engine = new_engine()
    result = engine.process(frame(secure_length), 3)
    assert result.data[65] == short_length


@pytest.mark.parametrize("options", OUTER_CASES, ids=OUTER_IDS)
@pytest.mark.parametrize("attr", [0x01, 0x0B])
@pytest.mark.parametrize("secure_length", [2, 15, 16, 17, 63, 190, 1400])
def test_ciphertext_and_icv_decrypt(options, attr, secure_length):
    pn = 0x00000001FFFFFFFF
    engine = new_engine(attr=attr, pn=pn)
    data = frame(secure_length, seed=secure_length, **options)
    result = engine.process(data, 3)
    size = 16 if attr & 0x08 else 8

    inner = udp_offset_of(options) + 16
    data_offset = inner + 12
    aad = result.data[inner:data_offset + size]
    protected = result.data[data_offset + size:]
    assert len(protected) == secure_length + 16

    plaintext = AESGCM(KEY).decrypt(expected_iv(pn), protected, aad)
    assert plaintext == data[data_offset:]


def test_written_powers_are_used():
    engine = new_engine()
    other = model.Aes256(bytes(32)).encrypt_block(bytes(16))
    association = engine.associations[3]
    association.powers = model.hash_powers(int.from_bytes(other, "big"))
    data = frame(40)
    result = engine.process(data, 3)
    reference = new_engine().process(data, 3)
    assert result.data[:-16] == reference.data[:-16]
    assert result.data[-16:] != reference.data[-16:]


# ============================================================================
# Outer rewrites
# ============================================================================

@pytest.mark.parametrize("options", OUTER_CASES, ids=OUTER_IDS)
@pytest.mark.parametrize("attr,added", [(0x01, 24), (0x09, 32)])
def test_outer_rewrites(options, attr, added):
    engine = new_engine(attr=attr)
    data = frame(100, seed=7, **options)
    result = engine.process(data, 3)
    out = result.data
    ip = 18 if options.get("vlan") is not None else 14
    udp = udp_offset_of(options)

    changed = {udp + 4, udp + 5, udp + 6, udp + 7}
    if options.get("ip", 4) == 4:
        assert word(out, ip + 2) == word(data, ip + 2) + added
        assert word(out, ip + 10) == full_ipv4_checksum(out[ip:udp])
        changed |= {ip + 2, ip + 3, ip + 10, ip + 11}
    else:
        assert word(out, ip + 4) == word(data, ip + 4) + added
        changed |= {ip + 4, ip + 5}

    assert word(out, udp + 4) == word(data, udp + 4) + added
    assert word(out, udp + 6) == 0
    for offset in range(udp + 16):
        if offset not in changed:
            assert out[offset] == data[offset]


# ============================================================================
# Packet numbers and counters
# ============================================================================

def test_consecutive_packet_numbers():
    engine = new_engine(pn=0xFFFFFFFE)
    pns = []
    for seed in range(5):
        result = engine.process(frame(20 + seed, seed=seed), 3)
        pns.append(int.from_bytes(result.data[66:70], "big"))
        engine.process(gen_cases.arp_frame(random.Random(seed)), 3)
        assert engine.process(frame(20), 4) is None
    assert pns == [0xFFFFFFFE, 0xFFFFFFFF, 0, 1, 2]
    assert engine.associations[3].pn == 0x100000003
    assert (engine.encrypted, engine.bypassed, engine.discarded) == (5, 5, 5)


def test_packet_number_exhaustion():
    engine = new_engine(pn=(1 << 64) - 2)
    data = frame(30)
    result = engine.process(data, 3)
    assert result.data[66:70] == b"\xff\xff\xff\xfe"
    assert AESGCM(KEY).decrypt(expected_iv((1 << 64) - 2), result.data[70:], result.data[50:70])
    assert engine.associations[3].pn == (1 << 64) - 1

    assert engine.process(data, 3) is None
    assert engine.process(data, 3) is None
    assert engine.associations[3].pn == (1 << 64) - 1
    assert engine.process(gen_cases.arp_frame(random.Random(0)), 3).data
    assert (engine.encrypted, engine.bypassed, engine.discarded) == (1, 1, 2)


def test_invalid_sa_discards():
    engine = new_engine(attr=0x0A, pn=9)
    assert engine.process(frame(30), 3) is None
    assert engine.process(frame(30), 200) is None
    assert engine.associations[3].pn == 9
    assert engine.discarded == 2


def test_valid_changed_discards():
    engine = new_engine(pn=9)
    assert engine.process(frame(30), 3, valid_changed=True) is None
    assert engine.associations[3].pn == 9
    assert engine.process(frame(30), 3) is not None
    assert engine.associations[3].pn == 10


def test_counters_wrap():
    engine = new_engine()
    engine.encrypted = engine.bypassed = engine.discarded = (1 << 32) - 1
    engine.process(frame(30), 3)
    engine.process(b"\x00", 3)
    engine.process(frame(30), 9)
    assert (engine.encrypted, engine.bypassed, engine.discarded) == (0, 0, 0)


# ============================================================================
# Length mismatch
# ============================================================================

@pytest.mark.parametrize("attr", [0x01, 0x09])
@pytest.mark.parametrize("cut", [1, 16, 17, 59])
def test_short_frame(attr, cut):
    full = frame(60, seed=cut)
    reference = new_engine(attr=attr).process(full, 3)
    engine = new_engine(attr=attr)
    result = engine.process(full[:-cut], 3)
    size = 16 if attr & 0x08 else 8

    assert result.error == 1
    assert len(result.data) == len(full) - cut + size
    assert result.data == reference.data[:len(result.data)]
    assert engine.associations[3].pn == 2
    assert engine.encrypted == 1

    following = frame(33, seed=99)
    result = engine.process(following, 3)
    assert result.error == 0
    assert AESGCM(KEY).decrypt(expected_iv(2), result.data[62 + size:],
                               result.data[50:62 + size]) == following[62:]


@pytest.mark.parametrize("length", [42, 50, 53, 61, 62])
def test_short_frame_without_secure_data(length):
    full = frame(60, seed=length)
    reference = new_engine().process(full, 3)
    engine = new_engine()
    result = engine.process(full[:length], 3)
    assert result.error == 1
    assert result.data == reference.data[:length]
    assert engine.associations[3].pn == 2


@pytest.mark.parametrize("attr", [0x01, 0x09])
@pytest.mark.parametrize("extra", [1, 3, 16, 200])
def test_long_frame(attr, extra):
    full = frame(45, seed=extra)
    reference = new_engine(attr=attr).process(full, 3)
    engine = new_engine(attr=attr)
    result = engine.process(full + bytes([0xA5]) * extra, 3)

    assert result.error == 1
    assert len(result.data) == len(reference.data) - 16 + extra
    assert result.data[:len(reference.data) - 16] == reference.data[:-16]
    assert result.data[len(reference.data) - 16:] == bytes(extra)
    assert engine.associations[3].pn == 2


# ============================================================================
# Case file
# ============================================================================

def read_tokens(path):
    tokens = []
    with open(path) as handle:
        for line in handle:
            if not line.startswith("#"):
                tokens += line.split()
    return tokens


def replay(path):
    tokens = read_tokens(path)
    engine = model.Engine()
    checked = []
    position = 0
    while tokens[position] != "end":
        kind = tokens[position]
        if kind == "sa":
            fields = tokens[position + 1:position + 12]
            assert [len(f) for f in fields] == [2, 2, 64, 32, 32, 32, 32, 24, 8, 16, 16]
            values = [int(f, 16) for f in fields]
            engine.program(values[0], values[1], bytes.fromhex(fields[2]), values[7],
                           values[8], values[9], values[10], values[3:7])
            position += 12
        elif kind == "frame":
            sa = int(tokens[position + 1], 16)
            length = int(tokens[position + 2])
            data = bytes(int(t, 16) for t in tokens[position + 3:position + 3 + length])
            position += 3 + length
            assert tokens[position] == "expect"
            error = int(tokens[position + 1])
            length = int(tokens[position + 2])
            expected = bytes(int(t, 16) for t in tokens[position + 3:position + 3 + length])
            position += 3 + length
            result = engine.process(data, sa)
            if length == 0:
                assert result is None
            else:
                assert (result.error, result.data) == (error, expected)
            checked.append((sa, data, result))
        else:
            raise AssertionError("unknown token %s" % kind)
    assert position == len(tokens) - 1
    return engine, checked


def test_case_file_is_current():
    with open(CASE_FILE) as handle:
        text = handle.read()
    assert text == gen_cases.build()
    assert text.splitlines()[0] == "# generated by model/gen_cases.py with seed %d" % gen_cases.SEED
    assert text.splitlines()[-1] == "end"
    assert len(text) < 200000


def test_case_file_replays():
    engine, checked = replay(CASE_FILE)
    assert 60 <= len(checked) <= 90

    shapes = set()
    sizes = set()
    lengths = []
    outcomes = {"encrypted": 0, "bypassed": 0, "discarded": 0, "mismatch": 0}
    for sa, data, result in checked:
        layout = model.classify(data)
        lengths.append(len(data))
        if layout is None:
            outcomes["bypassed"] += 1
        elif result is None:
            outcomes["discarded"] += 1
        elif result.error:
            outcomes["mismatch"] += 1
        else:
            outcomes["encrypted"] += 1
            blocks = -(-layout.secure_length // 16)
            shapes.add((blocks, layout.secure_length - 16 * (blocks - 1)))
            sizes.add(len(result.data) - len(data))

    assert {last for _, last in shapes} == set(range(1, 17))
    assert {blocks for blocks, _ in shapes} >= set(range(1, 13))
    assert sizes == {24, 32}
    assert min(lengths) == 1 and max(lengths) == 1500
    assert all(count >= 4 for count in outcomes.values())
    assert engine.associations[0x80].pn == (1 << 64) - 1


def test_case_file_decrypts():
    tokens = read_tokens(CASE_FILE)
    associations = {}
    decrypted = 0
    position = 0
    while tokens[position] != "end":
        if tokens[position] == "sa":
            fields = tokens[position + 1:position + 12]
            associations[int(fields[0], 16)] = dict(
                attr=int(fields[1], 16), key=bytes.fromhex(fields[2]),
                salt=bytes.fromhex(fields[7]), ssci=bytes.fromhex(fields[8]),
                pn=int(fields[9], 16))
            position += 12
            continue

        sa = int(tokens[position + 1], 16)
        length = int(tokens[position + 2])
        data = bytes(int(t, 16) for t in tokens[position + 3:position + 3 + length])
        position += 3 + length
        error = int(tokens[position + 1])
        length = int(tokens[position + 2])
        out = bytes(int(t, 16) for t in tokens[position + 3:position + 3 + length])
        position += 3 + length

        layout = model.classify(data)
        if layout is None or layout == model.MALFORMED or length == 0:
            continue
        association = associations[sa]
        pn = association["pn"]
        association["pn"] += 1
        if error:
            continue
        size = 16 if association["attr"] & 0x08 else 8
        iv = bytes(a ^ b for a, b in zip(association["salt"],
                                         association["ssci"] + pn.to_bytes(8, "big")))
        data_offset = layout.data_offset
        aad = out[layout.inner_offset:data_offset + size]
        assert aad[16:20] == (pn & 0xFFFFFFFF).to_bytes(4, "big")
        plaintext = AESGCM(association["key"]).decrypt(iv, out[data_offset + size:], aad)
        assert plaintext == data[data_offset:]
        if layout.ethertype == model.ETHERTYPE_IPV4:
            assert word(out, layout.ip_offset + 10) == \
                full_ipv4_checksum(out[layout.ip_offset:layout.udp_offset])
        decrypted += 1
    assert decrypted >= 30
