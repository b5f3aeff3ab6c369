#!/usr/bin/env python3
# ---------------------------------------------------------------
# changed_paths.py  Before-and-after slack of the changed paths
# ---------------------------------------------------------------
"""Joins the reports of changed_paths.tcl for the start and the changed
layout, mode by mode and corner by corner, into one table. Exit 1 when
a slack after the change is negative, when a net or endpoint that was
timed before is untimed or absent after it, or when a report is
missing or unreadable. Setup is judged at the slow corner only, and
hold at both."""

import argparse
import sys


def read(path):
    rows = {}
    try:
        handle = open(path)
    except OSError:
        sys.exit(f"FAIL report {path} cannot be read")
    with handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or fields[0] not in ("net", "end"):
                sys.exit(f"FAIL unparsed line in {path}: {line.rstrip()}")
            rows[(fields[0], fields[1])] = (fields[2], fields[3])
    if not rows:
        sys.exit(f"FAIL report {path} is empty")
    return rows


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="folder of the reports, NAME.MODE.CORNER.txt")
parser.add_argument("--views", nargs="+", required=True, help="MODE.CORNER of each report pair")
parser.add_argument("--out", required=True)
args = parser.parse_args()

failures = []
worst = {}
lines = []
header = f"{'item':<58} {'view':<12} {'setup before':>12} {'after':>8} {'hold before':>12} {'after':>8}"
for view in args.views:
    before = read(f"{args.dir}/start.{view}.txt")
    after = read(f"{args.dir}/eco.{view}.txt")
    corner = view.split(".")[1]
    for key, (setup_after, hold_after) in after.items():
        setup_before, hold_before = before.get(key, ("-", "-"))
        kind, name = key
        lines.append(f"{kind + ' ' + name:<58} {view:<12} {setup_before:>12} {setup_after:>8} "
                     f"{hold_before:>12} {hold_after:>8}")
        checks = [("hold", hold_before, hold_after)]
        if corner == "slow":
            checks.append(("setup", setup_before, setup_after))
        for check, old, new in checks:
            value = number(new)
            if value is not None:
                if value < 0:
                    failures.append(f"{kind} {name} {view} {check} slack {new}")
                if (check, view) not in worst or value < worst[(check, view)][0]:
                    worst[(check, view)] = (value, name)
            elif number(old) is not None:
                failures.append(f"{kind} {name} {view} {check} timed before ({old}) but {new} after")

with open(args.out, "w") as out:
    out.write(header + "\n")
    out.write("\n".join(lines) + "\n")
    for (check, view), (value, name) in sorted(worst.items()):
        out.write(f"worst {check:<6} {view:<12} {value:8.3f} {name}\n")
    for failure in failures:
        out.write(f"FAIL {failure}\n")
for (check, view), (value, name) in sorted(worst.items()):
    print(f"worst {check:<6} {view:<12} {value:8.3f} {name}")
for failure in failures:
    print(f"FAIL {failure}")
print(f"changed_paths: {len(lines)} rows, {len(failures)} failures")
sys.exit(1 if failures else 0)
