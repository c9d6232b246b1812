#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Frame cases and expected outputs for the testbench
# ============================================================================
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mse_model as model

SEED = 4789
DEFAULT_OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                              "..", "tests", "cases", "frames.txt")
BYTES_PER_LINE = 32


# ============================================================================
# Frame builders
# ============================================================================

def random_bytes(rng, count):
    return bytes(rng.getrandbits(8) for _ in range(count))


def mac_address(rng):
    return bytes([rng.getrandbits(8) & 0xFC]) + random_bytes(rng, 5)


def ethernet(rng, ethertype, vlan=None):
    header = mac_address(rng) + mac_address(rng)
    if vlan is not None:
        header += model.ETHERTYPE_VLAN.to_bytes(2, "big") + vlan.to_bytes(2, "big")
    return header + ethertype.to_bytes(2, "big")


def ipv4_header(rng, payload_length, ihl=5, protocol=model.PROTOCOL_UDP, flags_fragment=0x4000):
    header = bytearray()
    header += bytes([0x40 | ihl, 0x00])
    header += (4 * ihl + payload_length).to_bytes(2, "big")
    header += random_bytes(rng, 2)
    header += flags_fragment.to_bytes(2, "big")
    header += bytes([64, protocol, 0, 0])
    header += random_bytes(rng, 8)
    header += random_bytes(rng, 4 * ihl - 20)
    header[10:12] = model.ipv4_checksum(header).to_bytes(2, "big")
    return bytes(header)


def ipv6_header(rng, payload_length, next_header=model.PROTOCOL_UDP):
    header = bytes([0x60 | rng.getrandbits(4)]) + random_bytes(rng, 3)
    header += payload_length.to_bytes(2, "big") + bytes([next_header, 64])
    return header + random_bytes(rng, 32)


def vxlan_frame(rng, secure_length, ip=4, vlan=None, ihl=5, port=model.VXLAN_PORT,
                protocol=model.PROTOCOL_UDP, flags_fragment=0x4000):
    udp_length = secure_length + model.UDP_TO_SECURE_DATA
    udp = (49152 + rng.getrandbits(14)).to_bytes(2, "big") + port.to_bytes(2, "big")
    udp += udp_length.to_bytes(2, "big") + (1 + rng.getrandbits(15)).to_bytes(2, "big")
    vxlan = bytes([0x08, 0, 0, 0]) + random_bytes(rng, 3) + bytes(1)
    inner = mac_address(rng) + mac_address(rng)
    inner += (model.ETHERTYPE_IPV4.to_bytes(2, "big") + random_bytes(rng, secure_length))[:secure_length]

    if ip == 4:
        outer = ethernet(rng, model.ETHERTYPE_IPV4, vlan)
        outer += ipv4_header(rng, udp_length, ihl, protocol, flags_fragment)
    else:
        outer = ethernet(rng, model.ETHERTYPE_IPV6, vlan)
        outer += ipv6_header(rng, udp_length, protocol)
    return outer + udp + vxlan + inner


def arp_frame(rng):
    body = bytes([0, 1, 8, 0, 6, 4, 0, 1]) + mac_address(rng) + random_bytes(rng, 4)
    return ethernet(rng, 0x0806) + body + bytes(6) + random_bytes(rng, 4)


def secure_length_for(total, ip=4, vlan=None, ihl=5):
    udp_offset = 14 + (4 if vlan is not None else 0) + (4 * ihl if ip == 4 else 40)
    return total - udp_offset - model.UDP_TO_SECURE_DATA


# ============================================================================
# Secure associations
# ============================================================================

def association_table(rng):
    # index, attr, pn, sci
    rows = [
        (0x00, 0x01, 0x0000000000000001, 0),
        (0x01, 0x0B, 0x00000001FFFFFFFE, 0x0A1B2C3D4E5F0001),
        (0x05, 0x15, rng.getrandbits(64), 0),
        (0x2A, 0x2F, rng.getrandbits(64), rng.getrandbits(64)),
        (0x80, 0x01, (1 << 64) - 2, 0),
        (0x81, 0x08, 0x0000000000000100, rng.getrandbits(64)),
        (0xFF, 0x1B, 0x0000000000000000, rng.getrandbits(64)),
    ]
    table = []
    for index, attr, pn, sci in rows:
        table.append(dict(index=index, attr=attr, key=random_bytes(rng, 32),
                          salt=rng.getrandbits(96), ssci=rng.getrandbits(32),
                          pn=pn, sci=sci))
    return table


# ============================================================================
# Frame list
# ============================================================================

def frame_list(rng):
    cases = []

    def add(note, sa, frame):
        cases.append((note, sa, frame))

    # last block length 1 to 16 and n from 1 to 12
    sweep = [
        (1, 2, dict(ip=4), 0x00),
        (1, 16, dict(ip=4), 0x01),
        (2, 1, dict(ip=4, ihl=15), 0x00),
        (3, 3, dict(ip=4, vlan=0x0064), 0x05),
        (4, 4, dict(ip=6), 0x01),
        (5, 5, dict(ip=6, vlan=0x0FFE), 0x2A),
        (6, 6, dict(ip=4), 0xFF),
        (7, 7, dict(ip=4, ihl=15), 0x05),
        (8, 8, dict(ip=6), 0x2A),
        (9, 9, dict(ip=4, vlan=0x0001), 0x00),
        (10, 10, dict(ip=4), 0xFF),
        (11, 11, dict(ip=6), 0x05),
        (12, 12, dict(ip=4), 0x2A),
        (2, 13, dict(ip=4, vlan=0x0123), 0x01),
        (3, 14, dict(ip=6), 0x00),
        (4, 15, dict(ip=4, ihl=15), 0xFF),
        (3, 15, dict(ip=4), 0x05),
        (3, 16, dict(ip=4), 0x05),
        (1, 5, dict(ip=6), 0x01),
    ]
    for blocks, last, options, sa in sweep:
        length = 16 * (blocks - 1) + last
        note = "vxlan %s, n %d, last block %d bytes" % (describe(options), blocks, last)
        add(note, sa, vxlan_frame(rng, length, **options))

    # frames that are not VXLAN
    add("arp", 0x00, arp_frame(rng))
    add("arp on an invalid sa", 0x40, arp_frame(rng))
    add("udp port 4790", 0x00, vxlan_frame(rng, 40, port=4790))
    add("ipv4 first fragment to the vxlan port, discarded", 0x01, vxlan_frame(rng, 40, flags_fragment=0x2000))
    add("ipv4 fragment offset 8", 0x01, vxlan_frame(rng, 40, flags_fragment=0x0001))
    add("ipv4 protocol 6", 0x05, vxlan_frame(rng, 40, protocol=6))
    add("ipv6 next header 0", 0x2A, vxlan_frame(rng, 40, ip=6, protocol=0))
    frame = vxlan_frame(rng, 40, vlan=0x0020)
    add("two vlan tags", 0x00, frame[:12] + bytes([0x81, 0x00, 0x00, 0x10]) + frame[12:])
    add("one byte", 0x00, random_bytes(rng, 1))
    add("ends inside the udp header", 0x00, vxlan_frame(rng, 40)[:14 + 20 + 7])
    add("udp length 29 to the vxlan port, discarded", 0x00, vxlan_frame(rng, 1))

    # SA state
    add("vxlan on an sa never written", 0x40, vxlan_frame(rng, 33))
    add("vxlan on an sa with valid 0", 0x81, vxlan_frame(rng, 33, ip=6))
    add("pn 2^64-2, encrypted", 0x80, vxlan_frame(rng, 20))
    add("pn 2^64-1, discarded", 0x80, vxlan_frame(rng, 20))
    add("pn 2^64-1, discarded again", 0x80, vxlan_frame(rng, 90, ip=6, vlan=0x0300))

    # back to back on one SA across the 32-bit PN boundary
    for length in (64, 17, 2, 100):
        add("back to back, %d bytes of secure data" % length, 0x01, vxlan_frame(rng, length))

    # length mismatch, each followed by a correct frame on the same SA
    frame = vxlan_frame(rng, 60)
    add("short by 23 bytes", 0x00, frame[:-23])
    add("after short", 0x00, vxlan_frame(rng, 30))
    frame = vxlan_frame(rng, 45, vlan=0x0200)
    add("long by 5 bytes", 0x01, frame + random_bytes(rng, 5))
    add("after long", 0x01, vxlan_frame(rng, 31))
    frame = vxlan_frame(rng, 50, ip=6)
    add("long by 40 bytes", 0xFF, frame + random_bytes(rng, 40))
    frame = vxlan_frame(rng, 50)
    add("short, ends after the inner source address", 0x05, frame[:14 + 20 + 8 + 8 + 12])
    frame = vxlan_frame(rng, 50)
    add("short, ends inside the inner destination address", 0x05, frame[:14 + 20 + 8 + 8 + 3])
    add("after short", 0x05, vxlan_frame(rng, 3))

    # long frames
    add("300 byte frame", 0x2A, vxlan_frame(rng, secure_length_for(300)))
    add("777 byte frame", 0xFF, vxlan_frame(rng, secure_length_for(777, ip=6), ip=6))
    add("1500 byte frame", 0x00, vxlan_frame(rng, secure_length_for(1500)))
    add("1500 byte frame", 0x01, vxlan_frame(rng, secure_length_for(1500, vlan=7), vlan=7))

    # frames that end before U + 8, passed unchanged whatever the condition
    conditions = [
        ("", 40, dict(ip=4), 0x00),
        ("ipv4 first fragment, ", 40, dict(ip=4, vlan=0x0050, ihl=6, flags_fragment=0x2000), 0x05),
        ("udp length 29, ", 1, dict(ip=6, vlan=0x0051), 0x2A),
    ]
    for condition, secure_length, options, sa in conditions:
        full = vxlan_frame(rng, secure_length, **options)
        udp = udp_offset_of(options)
        ends = [
            ("inside the ethernet header", 13),
            ("inside the ip header", udp - 9),
            ("inside the udp destination port", udp + 3),
            ("after the udp destination port", udp + 4),
            ("inside the udp length", udp + 5),
            ("inside the udp checksum", udp + 7),
        ]
        for where, length in ends:
            add("%sends %s, %d bytes" % (condition, where, length), sa, full[:length])
        add("after the cut frames", sa, vxlan_frame(rng, 33, **dict(options, flags_fragment=0x4000)))
    add("ends inside the udp checksum, invalid sa", 0x40, vxlan_frame(rng, 40)[:14 + 20 + 6])
    return cases


def udp_offset_of(options):
    offset = 14 + (4 if options.get("vlan") is not None else 0)
    return offset + (40 if options.get("ip", 4) == 6 else 4 * options.get("ihl", 5))


def describe(options):
    text = "ipv%d" % options["ip"]
    if options.get("ihl", 5) != 5:
        text += " ihl %d" % options["ihl"]
    if options.get("vlan") is not None:
        text += " vlan"
    return text


# ============================================================================
# Output
# ============================================================================

def hex_lines(data):
    return [" ".join("%02x" % b for b in data[i:i + BYTES_PER_LINE])
            for i in range(0, len(data), BYTES_PER_LINE)]


def build(seed=SEED):
    rng = random.Random(seed)
    engine = model.Engine()
    lines = ["# generated by model/gen_cases.py with seed %d" % seed]

    for row in association_table(rng):
        association = engine.program(**row)
        powers = " ".join("%032x" % power for power in association.powers)
        lines.append("sa %02x %02x %s %s %024x %08x %016x %016x" % (
            row["index"], row["attr"], row["key"].hex(), powers,
            row["salt"], row["ssci"], row["pn"], row["sci"]))

    for note, sa, frame in frame_list(rng):
        result = engine.process(frame, sa)
        lines.append("# %s" % note)
        lines.append("frame %02x %d" % (sa, len(frame)))
        lines += hex_lines(frame)
        if result is None:
            lines.append("expect 0 0")
        else:
            lines.append("expect %d %d" % (result.error, len(result.data)))
            lines += hex_lines(result.data)

    lines.append("# counters encrypted %d bypassed %d discarded %d" % (
        engine.encrypted, engine.bypassed, engine.discarded))
    lines.append("end")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the frame case file")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    arguments = parser.parse_args()

    text = build(arguments.seed)
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
