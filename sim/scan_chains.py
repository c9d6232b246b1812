#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chain tracing through placed netlists
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(
    r"\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
    r"|(\d+)"
    r"|(\S)"
)
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

BUFFER = re.compile(r"^(BUFx|HB\d)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
SCAN_FLOP = re.compile(r"^SDF([HL])x")
PLAIN_FLOP = re.compile(r"^DFF[HL]Q")


class NetlistError(Exception):
    pass


# ============================================================================
# Netlist reading
# ============================================================================
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Reader:
    def __init__(self, text, path):
        self.path = path
        self.tokens = []
        for match in TOKEN.finditer(COMMENT.sub(" ", text)):
            escaped, name, constant, number, symbol = match.groups()
            if escaped is not None:
                self.tokens.append(("id", escaped if SIMPLE.fullmatch(escaped) else "\\" + escaped))
            elif name is not None:
                self.tokens.append(("id", name))
            elif constant is not None:
                self.tokens.append(("const", constant))
            elif number is not None:
                self.tokens.append(("num", int(number)))
            else:
                self.tokens.append(("sym", symbol))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            raise NetlistError(f"{self.path}: expected {value or kind}, found {token[1]!r}")
        self.position += 1
        return token[1]

    def accept(self, value):
        if self.peek() == ("sym", value):
            self.position += 1
            return True
        return False

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            word = self.take("id")
            if word != "module":
                raise NetlistError(f"{self.path}: expected module, found {word!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take("id"))
        if self.accept("("):
            while not self.accept(")"):
                if self.peek()[0] == "id":
                    module.ports.append(self.take("id"))
                else:
                    self.take("sym", ",")
        self.take("sym", ";")
        while True:
            word = self.take("id")
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("sym", "=")
                right = self.expression(module)
                self.take("sym", ";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of unequal widths in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        bounds = None
        if self.accept("["):
            msb = self.take("num")
            self.take("sym", ":")
            lsb = self.take("num")
            self.take("sym", "]")
            bounds = (msb, lsb)
        while True:
            name = self.take("id")
            if bounds:
                module.ranges[name] = bounds
            if kind != "wire":
                module.direction[name] = kind
            if not self.accept(","):
                break
        self.take("sym", ";")

    def instance(self, module, cell):
        if self.accept("#"):
            depth = 0
            while True:
                symbol = self.take()
                depth += symbol == "("
                depth -= symbol == ")"
                if depth == 0:
                    break
        name = self.take("id")
        pins = {}
        self.take("sym", "(")
        while not self.accept(")"):
            self.accept(",")
            if self.peek() == ("sym", ")"):
                continue
            self.take("sym", ".")
            pin = self.take("id")
            self.take("sym", "(")
            pins[pin] = [] if self.peek() == ("sym", ")") else self.expression(module)
            self.take("sym", ")")
        self.take("sym", ";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        kind, value = self.peek()
        if kind == "sym" and value == "{":
            self.take()
            if self.peek()[0] == "num" and self.tokens[self.position + 1] == ("sym", "{"):
                count = self.take("num")
                self.take("sym", "{")
                inner = self.expression(module)
                self.take("sym", "}")
                self.take("sym", "}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if not self.accept(","):
                    break
            self.take("sym", "}")
            return bits
        if kind == "const":
            self.take()
            width, body = value.split("'")
            body = body.lstrip("sS").replace("_", "")
            base, digits = body[0].lower(), body[1:]
            if base != "b":
                try:
                    digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
                except ValueError:
                    raise NetlistError(f"{self.path}: constant {value} has unknown digits")
            digits = digits.zfill(int(width))[-int(width):]
            return [f"1'b{digit}" for digit in digits]
        name = self.take("id")
        if self.accept("["):
            high = self.take("num")
            low = high
            if self.accept(":"):
                low = self.take("num")
            self.take("sym", "]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return module.bits(name)


# ============================================================================
# Flattening
# ============================================================================
class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.parent = {}
        self.cells = []
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.top = modules[top]
        self.walk(self.top, "", {})

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def walk(self, module, prefix, outside):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return outside.get(bit, prefix + bit)

        for left, right in module.assigns:
            if not right.startswith("1'b"):
                self.join(net(left), net(right))
        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in self.modules:
                child = self.modules[cell]
                inside = {}
                for pin, bits in pins.items():
                    port_bits = child.bits(pin)
                    if len(port_bits) != len(bits):
                        raise NetlistError(f"{path}.{pin}: {len(bits)} bits for a {len(port_bits)}-bit port")
                    for port_bit, bit in zip(port_bits, bits):
                        inside[port_bit] = net(bit)
                self.walk(child, path + "/", inside)
            else:
                self.cells.append((path, cell, {pin: net(bits[0]) for pin, bits in pins.items() if len(bits) == 1}))


# ============================================================================
# Chain tracing
# ============================================================================
def trace(design, ports):
    loads = {}
    output = {}
    scan_flops = []
    plain_flops = 0
    for path, cell, pins in design.cells:
        if SCAN_FLOP.match(cell):
            if SCAN_FLOP.match(cell).group(1) == "L":
                raise NetlistError(f"{path}: falling-edge scan flop {cell}, which the flush does not model")
            scan_flops.append(path)
            output[path] = design.find(pins["QN"]) if "QN" in pins else None
            if "SI" in pins:
                loads.setdefault(design.find(pins["SI"]), []).append(("flop", path))
        elif PLAIN_FLOP.match(cell):
            plain_flops += 1
        elif BUFFER.match(cell) or INVERTER.match(cell):
            if "A" in pins and "Y" in pins:
                kind = "inverter" if INVERTER.match(cell) else "buffer"
                loads.setdefault(design.find(pins["A"]), []).append((kind, design.find(pins["Y"])))

    outputs = {}
    for index in range(ports):
        outputs[design.find(f"scan_out[{index}]")] = index

    # Each step walks the buffer tree below one net and must find exactly
    # one scan input or chain output, because a net that reaches two is a
    # short and one that reaches none is a cut.
    def next_stops(net):
        stops = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, parity = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in outputs:
                stops.append(("port", outputs[current], parity))
            for kind, target in loads.get(current, []):
                if kind == "flop":
                    stops.append(("flop", target, parity))
                else:
                    pending.append((target, parity ^ (kind == "inverter")))
        return stops

    chains = []
    owner = {}
    failures = []
    for index in range(ports):
        net = design.find(f"scan_in[{index}]")
        order = []
        parity = 0
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                where = f"flop {len(order)} ({order[-1]})" if order else "scan_in"
                if not stops:
                    failures.append(f"chain {index}: cut after {where}")
                else:
                    names = ", ".join(f"{kind} {target}" for kind, target, _ in stops[:4])
                    failures.append(f"chain {index}: {where} reaches {len(stops)} scan inputs or outputs ({names})")
                break
            kind, target, inversion = stops[0]
            parity ^= inversion
            if kind == "port":
                if target != index:
                    failures.append(f"chain {index}: ends at scan_out[{target}]")
                break
            if target in owner:
                failures.append(f"chain {index}: flop {target} is already on chain {owner[target]}")
                break
            owner[target] = index
            order.append(target)
            parity ^= 1
            net = output[target]
            if net is None:
                failures.append(f"chain {index}: flop {target} has no QN connection")
                break
        chains.append((index, order, parity))

    unchained = [path for path in scan_flops if path not in owner]
    if unchained:
        failures.append(f"{len(unchained)} scan flops on no chain, such as {unchained[0]}")
    return chains, len(scan_flops), plain_flops, failures


# ============================================================================
# Testbench files
# ============================================================================
HELD = {"clk", "mgmt_clk", "scan_en", "scan_mode", "scan_in", "scan_out"}


def write_bench(directory, level, module, chains):
    lengths = "".join(f"      {index}: return {len(order)};\n" for index, order, _ in chains)
    inversions = "".join(f"      {index}: return 1'b{parity};\n" for index, _, parity in chains)
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "scan_chains.svh").write_text(
        f"// Generated by sim/scan_chains.py from the netlists of {level}\n"
        f"localparam string LEVEL   = \"{level}\";\n"
        f"localparam int    CHAINS  = {len(chains)};\n"
        f"localparam int    LONGEST = {max(len(order) for _, order, _ in chains)};\n\n"
        "function automatic int chain_length(int chain);\n"
        f"    case (chain)\n{lengths}      default: return 0;\n    endcase\n"
        "endfunction\n\n"
        "function automatic bit chain_inverts(int chain);\n"
        f"    case (chain)\n{inversions}      default: return 1'b0;\n    endcase\n"
        "endfunction\n"
    )

    # Functional inputs are held unknown, because shifting must not depend
    # on them. Both clocks take the scan clock, and the resets stay off.
    connections = []
    for port in module.ports:
        if port == "mgmt_clk":
            value = "clk"
        elif port in HELD:
            value = port
        elif port in ("rst_n", "mgmt_rst_n"):
            value = "1'b1"
        elif module.direction[port] == "input":
            value = f"{len(module.bits(port))}'bx"
        else:
            value = ""
        connections.append(f"    .{port} ({value})")
    (directory / "scan_dut.sv").write_text(
        f"// Generated by sim/scan_chains.py from the netlists of {level}\n"
        "module scan_dut (\n"
        "  input  logic clk,\n"
        "  input  logic scan_en,\n"
        "  input  logic scan_mode,\n"
        f"  input  logic [{len(chains) - 1}:0] scan_in,\n"
        f"  output logic [{len(chains) - 1}:0] scan_out\n"
        ");\n\n"
        f"  {module.name} u_level (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n"
    )


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("netlists", nargs="+", type=Path)
    arguments = parser.parse_args()

    modules = {}
    try:
        for path in arguments.netlists:
            modules.update(Reader(path.read_text(), path).modules())
        design = Design(modules, arguments.top)
        top = modules[arguments.top]
        if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
            raise NetlistError(f"{arguments.top} has no scan_in or scan_out bus")
        ports = len(top.bits("scan_in"))
        chains, scan_flops, plain_flops, failures = trace(design, ports)
    except (OSError, NetlistError) as error:
        print(f"SCAN FAIL {arguments.top}: {error}")
        return 1

    print(f"{arguments.top}: {scan_flops} scan flops, {plain_flops} plain flops")
    for index, order, parity in chains:
        print(f"{arguments.top}: chain {index:2d} traced, {len(order)} flops, {'inverting' if parity else 'not inverting'}")
    for failure in failures:
        print(f"SCAN FAIL {arguments.top}: {failure}")
    if failures:
        return 1
    write_bench(arguments.out, arguments.top, top, chains)
    with open(arguments.out / "scan_order.txt", "w") as listing:
        for index, order, _ in chains:
            for position, flop in enumerate(order):
                listing.write(f"{index} {position} {flop}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
