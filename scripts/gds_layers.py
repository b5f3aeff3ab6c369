#!/usr/bin/env python3
# ---------------------------------------------------------------
# gds_layers.py  Layers that differ between two GDS files
# ---------------------------------------------------------------
"""Lists, for each GDS layer, the shapes that only one of two layouts
holds: the top cell's own shapes, the top cell's instances, and the
shapes of every cell that both define. A report for the mask order,
not a check: it fails only when a file can't be read."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True, help="the kit's stream layer map")
args = parser.parse_args()

# Layer names from the kit's map, first name for each number and type
names = {}
with open(args.map) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#") and fields[2].isdigit() and fields[3].isdigit():
            names.setdefault((int(fields[2]), int(fields[3])), f"{fields[0]} {fields[1]}")


def load(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL {path} has no cell {args.top}")
    return layout, top


def shapes(layout, cell):
    """Each layer's shapes of one cell, as text in database units."""
    out = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found = {str(shape.polygon) if shape.polygon else str(shape)
                 for shape in cell.shapes(index).each()}
        if found:
            out[(info.layer, info.datatype)] = found
    return out


def instances(cell):
    return {f"{inst.cell.name} {inst.trans} {inst.na}x{inst.nb}" for inst in cell.each_inst()}


before, before_top = load(args.before)
after, after_top = load(args.after)

rows = {}
cells = [(before_top, after_top)]
for cell in before.each_cell():
    other = after.cell(cell.name)
    if other is not None and cell.name != args.top:
        cells.append((cell, other))
    elif other is None:
        rows.setdefault(("cell", cell.name), [0, 0])[0] += 1
for cell in after.each_cell():
    if before.cell(cell.name) is None:
        rows.setdefault(("cell", cell.name), [0, 0])[1] += 1

for cell_before, cell_after in cells:
    shapes_before = shapes(before, cell_before)
    shapes_after = shapes(after, cell_after)
    for key in set(shapes_before) | set(shapes_after):
        one = shapes_before.get(key, set())
        two = shapes_after.get(key, set())
        if one != two:
            row = rows.setdefault(("layer", key), [0, 0])
            row[0] += len(one - two)
            row[1] += len(two - one)

# Instances of the top cell, by the cell placed. The router's vias are
# placed as cells of their own.
inst_before = instances(before_top)
inst_after = instances(after_top)
for text in inst_before - inst_after:
    rows.setdefault(("instances of", text.split()[0]), [0, 0])[0] += 1
for text in inst_after - inst_before:
    rows.setdefault(("instances of", text.split()[0]), [0, 0])[1] += 1

print(f"gds_layers: {args.before} against {args.after}, top cell {args.top}")
print(f"{'layer':<32} {'gds':>7} {'only before':>12} {'only after':>11}")
for kind, key in sorted(rows, key=lambda item: (item[0], str(item[1]))):
    only_before, only_after = rows[(kind, key)]
    if kind == "layer":
        name = names.get(key, "unnamed")
        print(f"{name:<32} {key[0]:>4}/{key[1]:<2} {only_before:>12} {only_after:>11}")
    else:
        print(f"{kind + ' ' + key:<40} {only_before:>12} {only_after:>11}")
# Masks: the layers of the changed shapes and of the cells whose
# instances changed
masks = {names.get(key, "unnamed").split()[0] for kind, key in rows if kind == "layer"}
for kind, key in rows:
    if kind == "instances of":
        cell = after.cell(key) or before.cell(key)
        layout = after if after.cell(key) else before
        for index in layout.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                info = layout.get_info(index)
                masks.add(names.get((info.layer, info.datatype), "unnamed").split()[0])
print(f"masks changed {len(masks)}: {' '.join(sorted(masks))}")
