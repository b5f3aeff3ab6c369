#!/usr/bin/env python3
# ---------------------------------------------------------------
# spare_list.py  Spare cells with the change that used each
# ---------------------------------------------------------------
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--spares", required=True)
parser.add_argument("--connections", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--summary", required=True)
args = parser.parse_args()

# Spare cells that the change joined
used = {}
with open(args.connections) as handle:
    next(handle)
    for line in handle:
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"FAIL unparsed line in {args.connections}: {line.rstrip()}")
        change, instance = fields[0], fields[1]
        if instance.startswith("spare_"):
            used[instance] = change

with open(args.spares) as handle:
    rows = list(csv.DictReader(handle))
if not rows:
    sys.exit(f"FAIL no spare cells in {args.spares}")
missing = set(used) - {row["instance"] for row in rows}
if missing:
    sys.exit(f"FAIL used cells not in the spare list: {' '.join(sorted(missing))}")

with open(args.out, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=list(rows[0]) + ["change"])
    writer.writeheader()
    for row in rows:
        writer.writerow(dict(row, change=used.get(row["instance"], "")))

# Summary by group and by cell type, tie cells aside
groups = sorted({int(row["group"]) for row in rows})
used_groups = sorted({int(row["group"]) for row in rows if row["instance"] in used})
logic = [row for row in rows if not row["cell"].startswith("sg13g2_tie")]
left = {}
for row in logic:
    if row["instance"] not in used:
        left[row["cell"]] = left.get(row["cell"], 0) + 1
with open(args.summary, "w") as handle:
    handle.write(f"groups          {len(groups)}\n")
    handle.write(f"groups used     {len(used_groups)} ({' '.join(map(str, used_groups))})\n")
    handle.write(f"groups untouched {len(groups) - len(used_groups)}\n")
    handle.write(f"cells used      {len(used)} of {len(logic)} logic spares\n")
    for row in rows:
        if row["instance"] in used:
            handle.write(f"  {row['instance']:<18} {row['cell']:<16} {used[row['instance']]}\n")
    handle.write("logic spares left by cell\n")
    for cell in sorted(left):
        handle.write(f"  {cell:<16} {left[cell]}\n")
print(f"spare list: {len(used)} cells used in groups {' '.join(map(str, used_groups))}")
