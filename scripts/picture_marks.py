#!/usr/bin/env python3
# ---------------------------------------------------------------
# picture_marks.py  Marks the spare-cell groups on the layout picture
# ---------------------------------------------------------------
import argparse
import csv
import sys

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--picture", required=True)
parser.add_argument("--spares", required=True)
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--out", required=True)
args = parser.parse_args()

picture = lay.PixelBuffer.read_png(args.picture)
width, height = picture.width(), picture.height()

# Group centres, and the groups that a change used where the list has
# a change column
centres = {}
used = set()
with open(args.spares) as handle:
    for row in csv.DictReader(handle):
        x_sum, y_sum, count = centres.get(row["group"], (0.0, 0.0, 0))
        centres[row["group"]] = (x_sum + float(row["x_um"]), y_sum + float(row["y_um"]), count + 1)
        if row.get("change"):
            used.add(row["group"])
if not centres:
    sys.exit("FAIL no spare groups in " + args.spares)

# A yellow square with a dark border at each centre, larger and red for
# a used group
yellow, red, border = 0xFFFFE000, 0xFFFF2020, 0xFF000000
for group, (x_sum, y_sum, count) in centres.items():
    column = round(x_sum / count / args.die[0] * (width - 1))
    row = round((1.0 - y_sum / count / args.die[1]) * (height - 1))
    size = 6 if group in used else 3
    for dx in range(-size, size + 1):
        for dy in range(-size, size + 1):
            x, y = column + dx, row + dy
            if 0 <= x < width and 0 <= y < height:
                edge = abs(dx) == size or abs(dy) == size
                picture.set_pixel(x, y, border if edge else red if group in used else yellow)

picture.write_png(args.out)
print(f"marked {len(centres)} spare groups, {len(used)} used, on {width} x {height} pixels")
