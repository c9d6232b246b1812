#!/usr/bin/env python3
# ============================================================================
# report_synth_cells.py
# Synthesized cells by module and kind
# ============================================================================
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build/flow")
LEVELS = ["mse_lane", "mse_frame", "mse_tx"]
KINDS = ["flops", "gates", "buffers", "inverters", "ties", "logic"]


def fail(message):
    print(f"FAIL report_synth_cells: {message}")
    sys.exit(1)


def kind_of(cell):
    if re.match(r"(DFF|SDF)", cell):
        return "flops"
    if cell.startswith("ICG"):
        return "gates"
    if re.match(r"(BUF|HB\d)", cell):
        return "buffers"
    if cell.startswith("INV"):
        return "inverters"
    if cell.startswith("TIE"):
        return "ties"
    if cell.startswith("fake") or cell.startswith("mse_"):
        return None
    if re.match(r"[A-Z][A-Za-z0-9]*x\w*_ASAP7_75t_[RLS]L?$", cell):
        return "logic"
    fail(f"unknown cell type {cell}")


def module_sections(text):
    """Local cell counts of every module section, keyed by module type."""
    sections = re.split(r"^=== (.+) ===$", text, flags=re.M)
    found = defaultdict(Counter)
    instances = Counter()
    for title, body in zip(sections[1::2], sections[2::2]):
        if title == "design hierarchy":
            continue
        module = title.split("$")[0]
        instances[module] += 1
        cells = re.search(r"^\s+(\d+)\s+\S+ cells$", body, re.M)
        if not cells:
            fail(f"no cell count in section {title}")
        listed = 0
        for line in body[cells.end():].splitlines()[1:]:
            item = re.match(r"^\s+(\d+)\s+\S+\s+(\S+)$", line)
            if not item or item.group(2) == "submodules":
                break
            count, cell = item.groups()
            kind = kind_of(cell)
            listed += int(count)
            if kind:
                found[module][kind] += int(count)
        if listed != int(cells.group(1)):
            fail(f"section {title} lists {listed} cells, its total is {cells.group(1)}")
    return found, instances


def print_table(rows, first):
    header = f"{first:<22} {'Copies':>6} " + " ".join(f"{kind:>9}" for kind in KINDS) + f" {'Total':>8}"
    print(header)
    totals = Counter()
    for name, copies, counts in rows:
        totals.update(counts)
        print(f"{name:<22} {copies:>6} " + " ".join(f"{counts[kind]:>9,}" for kind in KINDS)
              + f" {sum(counts.values()):>8,}")
    print(f"{'all':<22} {'':>6} " + " ".join(f"{totals[kind]:>9,}" for kind in KINDS)
          + f" {sum(totals.values()):>8,}")
    return sum(totals.values())


# ============================================================================
# Levels
# ============================================================================
for level in LEVELS:
    stat_file = ROOT / level / "synth_stat.txt"
    netlist = ROOT / level / "synth.v"
    if not stat_file.is_file() or not netlist.is_file():
        fail(f"missing {stat_file} or {netlist}")
    found, instances = module_sections(stat_file.read_text())
    if level not in found:
        fail(f"no section for {level} in {stat_file}")

    print(f"== {level}, standard cells by module type ({stat_file})")
    rows = [(module, instances[module], counts) for module, counts in sorted(found.items())]
    total = print_table(rows, "Module")

    hierarchy = re.search(r"=== design hierarchy ===.*?^\s+(\d+)\s+\S+ cells$",
                          stat_file.read_text(), re.M | re.S)
    flat = re.search(r"^=== " + level + r" ===.*?^\s+(\d+)\s+\S+ cells$", stat_file.read_text(), re.M | re.S)
    listed = int(hierarchy.group(1)) if hierarchy else int(flat.group(1))
    print(f"standard cells {total:,}, cells with macros and partitions {listed:,}")

    # Flops by register name, and inverters on a flop's D or QN net
    registers = Counter()
    inverters = 0
    beside_flops = 0
    for module in re.split(r"^module ", netlist.read_text(), flags=re.M)[1:]:
        instances = []
        module = re.sub(r"\(\*.*?\*\)", "", module)
        for statement in re.split(r";\s*\n", module):
            instance = re.match(r"\s*(\w+)\s+(\S+)\s*\((.*)\)\s*$", statement, re.S)
            if instance:
                instances.append(instance.groups())
        flop_nets = set()
        for cell, name, connections in instances:
            if re.match(r"(DFF|SDF)", cell):
                pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", connections))
                flop_nets.update(pins.get(pin, "").strip() for pin in ("D", "QN"))
                name = re.sub(r"\$.*", "", name.lstrip("\\"))
                registers[re.sub(r"\[\d+\].*", "", name)] += 1
        for cell, name, connections in instances:
            if cell.startswith("INV"):
                pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", connections))
                inverters += 1
                if pins.get("A", "").strip() in flop_nets or pins.get("Y", "").strip() in flop_nets:
                    beside_flops += 1
    if not registers:
        fail(f"no flops in {netlist}")
    print(f"inverters in {netlist}: {inverters:,}, of which {beside_flops:,} on a flop's D or QN net")
    print("largest registers")
    for name, count in registers.most_common(8):
        print(f"  {count:>6,} {name}")
    print()
