# ============================================================================
# check_gds.py
# GDS top cell, outline and masters against the LEF
# ============================================================================
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--masters", nargs="+", required=True)
parser.add_argument("--no-layout", nargs="*", default=[])
parser.add_argument("--kit-gds", nargs="*", default=[])
parser.add_argument("--notch", nargs=4, type=float)
parser.add_argument("--die-layer", default="235/0")
args = parser.parse_args()

misses = []

# ============================================================================
# LEF macro
# ============================================================================
with open(args.lef) as lef:
    text = lef.read()
macros = re.findall(r"^MACRO (\S+)$", text, re.M)
sizes = re.findall(r"^\s+SIZE (\S+) BY (\S+) ;$", text, re.M)
origins = re.findall(r"^\s+ORIGIN (\S+) (\S+) ;$", text, re.M)
if len(macros) != 1 or len(sizes) != 1 or len(origins) > 1:
    sys.exit(f"FAIL {args.lef}: expected one MACRO and one SIZE, found {len(macros)} and {len(sizes)}")
name = macros[0]
width, height = (float(value) for value in sizes[0])
x0, y0 = (-float(value) for value in origins[0]) if origins else (0.0, 0.0)
outline = db.DBox(x0, y0, x0 + width, y0 + height)

# ============================================================================
# Top cell and outline
# ============================================================================
layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
if len(tops) != 1:
    misses.append(f"{len(tops)} top cells: {' '.join(cell.name for cell in tops)}")
top = tops[0]
print(f"GDS: top cell {top.name}, box {top.dbbox()}, {layout.cells()} cells")
print(f"LEF: macro {name}, outline {outline}")
if top.name != name:
    misses.append(f"top cell {top.name} is not the LEF macro {name}")
if top.dbbox() != outline:
    misses.append(f"top cell box {top.dbbox()} is not the LEF outline {outline}")

# ============================================================================
# Masters
# ============================================================================
# Every master placed in the routed database must be a cell with layout.
# The kit has no layout for its SRAM models, so their cells are empty, and
# chip integration must merge the memories' own layouts. Such a cell fails
# too if a GDS of the kit does hold it.
kit_cells = set()
for path in args.kit_gds:
    kit = db.Layout()
    kit.read(path)
    kit_cells.update(cell.name for cell in kit.each_cell())

rows = set()
for path in args.masters:
    with open(path) as masters:
        for line in masters:
            row = tuple(line.split())
            if len(row) != 2:
                sys.exit(f"FAIL {path}: unreadable line {line.strip()}")
            rows.add(row)
empty = []
for row in sorted(rows):
    master, kind = row
    cell = layout.cell(master)
    if cell is None:
        misses.append(f"{kind} master {master} is not in the GDS")
    elif cell.is_ghost_cell() or cell.bbox().empty():
        if master in args.no_layout and master not in kit_cells:
            empty.append(master)
        else:
            misses.append(f"{kind} master {master} has no layout in the GDS")
print(f"masters: {len(rows)} placed, {len(rows) - len(empty)} with layout")
for master in empty:
    print(f"note: {master} is an empty cell, since the kit has no layout for it")

# ============================================================================
# Notch
# ============================================================================
# Only the die area marker may cover the notch.
if args.notch:
    notch = db.DBox(*args.notch)
    die_layer = db.LayerInfo(*(int(value) for value in args.die_layer.split("/")))
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == die_layer.layer and info.datatype == die_layer.datatype:
            continue
        shapes = top.begin_shapes_rec_touching(index, notch)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            overlap = box & notch
            if not overlap.empty() and overlap.area() > 0:
                count, extent = found.get(str(info), (0, db.DBox()))
                found[str(info)] = (count + 1, extent + overlap)
            shapes.next()
    for layer, (count, extent) in sorted(found.items()):
        misses.append(f"{count} shapes on {layer} inside the notch, within {extent}")
    print(f"notch: shapes on {len(found)} layers inside {notch}")

# ============================================================================
# Verdict
# ============================================================================
for miss in misses:
    print(f"MISS {miss}")
if misses:
    print(f"FAIL {args.gds}: {len(misses)} misses")
    sys.exit(1)
print(f"PASS {args.gds}")
