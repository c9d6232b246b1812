#!/usr/bin/env python3
# ============================================================================
# pin_table.py
# Pin tables of the routed top for the integration notes
# ============================================================================
import re
import sys
from collections import defaultdict

DEF_FILE = sys.argv[1] if len(sys.argv) > 1 else "build/flow/mse_tx/final.def"
OUT_FILE = sys.argv[2] if len(sys.argv) > 2 else "doc/integration_pins.rst"

# Pins of one bus that stand further apart than this start a new row.
GROUP_GAP_UM = 10.0


def fail(message):
    print(f"FAIL pin_table: {message}")
    sys.exit(1)


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def rst_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + " ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append(rule)
    lines.append("   " + " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("   " + " ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


# ============================================================================
# Reading the DEF
# ============================================================================
try:
    text = open(DEF_FILE).read()
except OSError as error:
    fail(f"cannot read {DEF_FILE}: {error}")

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
declared = re.search(r"^PINS (\d+) ;", text, re.M)
if not (units and die and declared) or "\nEND PINS" not in text:
    fail(f"{DEF_FILE} has no UNITS, DIEAREA or PINS section")
dbu = int(units.group(1))
die_width = (int(die.group(3)) - int(die.group(1))) / dbu
die_height = (int(die.group(4)) - int(die.group(2))) / dbu

section = text[declared.end():text.index("\nEND PINS")]
entries = re.findall(r"^\s+- (\S+) \+ NET \S+ (.*?);\s*$(?=\s*(?:- |\Z))", section, re.M | re.S)
if len(entries) != int(declared.group(1)):
    fail(f"read {len(entries)} pins, the DEF declares {declared.group(1)}")

# Notch corner from the obstruction over the notch on M9
notch = re.search(r"- LAYER M9 RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text)
if not notch:
    fail("no M9 obstruction marks the notch")
notch_x = int(notch.group(1)) / dbu
notch_y = int(notch.group(2)) / dbu

signals = []
supplies = defaultdict(list)
for name, body in entries:
    direction = re.search(r"\+ DIRECTION (\w+)", body)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", body)
    shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
    if not (direction and place and shapes):
        fail(f"pin {name}: no direction, placement or shape")
    origin_x, origin_y = int(place.group(1)), int(place.group(2))
    if "+ SPECIAL" in body:
        for layer, x1, y1, x2, y2 in shapes:
            supplies[name].append((layer, (int(x1) + origin_x) / dbu, (int(y1) + origin_y) / dbu,
                                   (int(x2) + origin_x) / dbu, (int(y2) + origin_y) / dbu))
        continue
    if len(shapes) != 1:
        fail(f"pin {name}: {len(shapes)} shapes")
    signals.append((name, direction.group(1).lower(), shapes[0][0], origin_x / dbu, origin_y / dbu))

if not signals or set(supplies) != {"VDD", "VSS"}:
    fail(f"{len(signals)} signal pins and supplies {sorted(supplies)}")


# ============================================================================
# Signal pins by edge
# ============================================================================
def edge_of(x, y):
    if x < 1.0:
        return "West", "y", y
    if y < 1.0:
        return "South", "x", x
    if abs(x - notch_x) < 1.0 and y >= notch_y:
        return "Notch edge", "y", y
    if abs(y - notch_y) < 1.0 and x >= notch_x:
        return "Notch foot", "x", x
    if x > die_width - 1.0:
        return "East", "y", y
    if y > die_height - 1.0:
        return "North", "x", x
    return None


buses = defaultdict(list)
for name, direction, layer, x, y in signals:
    located = edge_of(x, y)
    if located is None:
        fail(f"pin {name} at ({number(x)}, {number(y)}) stands on no edge")
    edge, axis, position = located
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    base, index = (match.group(1), int(match.group(2))) if match else (name, None)
    buses[(edge, base, direction)].append((index, layer, axis, position))

rows_by_edge = defaultdict(list)
for (edge, base, direction), pins in buses.items():
    pins.sort(key=lambda pin: -1 if pin[0] is None else pin[0])
    runs = [[pins[0]]]
    for pin in pins[1:]:
        last = runs[-1][-1]
        if pin[0] == last[0] + 1 and abs(pin[3] - last[3]) <= GROUP_GAP_UM:
            runs[-1].append(pin)
        else:
            runs.append([pin])
    for run in runs:
        first, last = run[0][0], run[-1][0]
        if first is None:
            label = base
        elif first == last:
            label = f"{base}[{first}]"
        else:
            label = f"{base}[{last}:{first}]"
        layers = ", ".join(sorted({pin[1] for pin in run}))
        axis = run[0][2]
        low = min(pin[3] for pin in run)
        high = max(pin[3] for pin in run)
        span = f"{axis} {number(low)}" if low == high else f"{axis} {number(low)} to {number(high)}"
        rows_by_edge[edge].append((low, [edge, f"``{label}``", direction, str(len(run)), layers, span]))

edge_order = ["West", "Notch edge", "Notch foot", "North", "East", "South"]
signal_rows = []
for edge in edge_order:
    for _, row in sorted(rows_by_edge.get(edge, []), key=lambda item: item[0]):
        signal_rows.append(row)


# ============================================================================
# Supply straps
# ============================================================================
def pitch_of(centres):
    steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
    return number(steps.pop()) if len(steps) == 1 else "uneven"


supply_rows = []
for net in ("VDD", "VSS"):
    groups = defaultdict(list)
    for layer, x1, y1, x2, y2 in supplies[net]:
        if x2 - x1 < y2 - y1:
            groups[(layer, "x", round(x2 - x1, 3), round(y1, 3), round(y2, 3), "y")].append((x1 + x2) / 2)
        else:
            groups[(layer, "y", round(y2 - y1, 3), round(x1, 3), round(x2, 3), "x")].append((y1 + y2) / 2)
    for (layer, axis, width, start, end, along), centres in sorted(groups.items(), key=lambda item: (
            item[0][0] != "M9", item[0][3], min(item[1]))):
        centres.sort()
        count = len(centres)
        if count == 1:
            where = f"{axis} {number(centres[0])}"
            pitch = "n/a"
        elif count == 2:
            where = f"{axis} {number(centres[0])} and {number(centres[1])}"
            pitch = "n/a"
        else:
            where = f"{axis} {number(centres[0])} to {number(centres[-1])}"
            pitch = pitch_of(centres)
        supply_rows.append([net, layer, str(count), number(width), pitch, where,
                            f"{along} {number(start)} to {number(end)}"])


# ============================================================================
# Output
# ============================================================================
lines = [
    f".. Generated by scripts/pin_table.py from {DEF_FILE}. Do not edit by hand.",
    "",
    f"The signal pins of the routed top are listed below by edge, {len(signals)} in all. Buses are",
    "grouped where neighbouring bits stand together, and positions are pin centres",
    f"in um from the die's southwest corner. The notch's inner edge is x = {number(notch_x)} um,",
    f"and its foot y = {number(notch_y)} um.",
    "",
]
lines += rst_table("Signal pins of mse_tx", ["Edge", "Pins", "Dir", "Count", "Layers", "Position (um)"],
                   signal_rows)
lines += [
    "",
    "The supply pins are the straps of the top's mesh, listed below. Centres and pitch",
    "are across the strap and the span is along it.",
    "",
]
lines += rst_table("Supply pins of mse_tx", ["Net", "Layer", "Straps", "Width (um)", "Pitch (um)",
                                             "Centres (um)", "Span (um)"], supply_rows)

with open(OUT_FILE, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"pin_table: {len(signals)} signal pins in {len(signal_rows)} rows, "
      f"{sum(len(shapes) for shapes in supplies.values())} supply shapes in {len(supply_rows)} rows, "
      f"written to {OUT_FILE}")
