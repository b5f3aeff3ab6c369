#!/usr/bin/env python3
# ---------------------------------------------------------------
# compare_responses.py  Block outputs of two records, edge by edge
# ---------------------------------------------------------------
"""Exit status 0 when the outputs are equal at every edge, 1 when they
differ or the records have different lengths, and 2 when a record
can't be read."""

import argparse
import sys

COLUMNS = {
    "C": ("dec_data", "dec_valid", "irq", "scan_out"),
    "F": ("ahb_hrdata", "ahb_hreadyout", "ahb_hresp"),
}


class RecordError(Exception):
    pass


def read_record(path):
    rows = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                kind = words[0]
                if kind not in COLUMNS or len(words) != 2 + len(COLUMNS[kind]) or not words[1].isdigit():
                    raise RecordError(f"{path}: line {number} is not an output row")
                rows.append((kind, int(words[1]), dict(zip(COLUMNS[kind], words[2:]))))
    except (OSError, UnicodeDecodeError) as error:
        raise RecordError(f"{path}: {error}")
    if not rows:
        raise RecordError(f"{path}: no output rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Block outputs of two records, edge by edge")
    parser.add_argument("left")
    parser.add_argument("right")
    parser.add_argument("--ignore", default="", help="outputs left out, separated by commas")
    arguments = parser.parse_args()
    ignore = {name for name in arguments.ignore.split(",") if name}
    label = f"{arguments.left} against {arguments.right}"

    known = {name for names in COLUMNS.values() for name in names}
    if not ignore <= known:
        print(f"compare_responses: unknown output {', '.join(sorted(ignore - known))}")
        return 2

    try:
        left = read_record(arguments.left)
        right = read_record(arguments.right)
    except RecordError as error:
        print(f"compare_responses: {error}")
        return 2

    for a, b in zip(left, right):
        if a[0] != b[0] or a[1] != b[1]:
            print(f"{label}: edges part at {a[0]} {a[1]} ps against {b[0]} {b[1]} ps")
            return 1
        keys = [k for k in a[2] if k not in ignore and a[2][k] != b[2][k]]
        if keys:
            print(f"{label}: outputs differ at {a[0]} edge {a[1]} ps: "
                  + ", ".join(f"{k} {a[2][k]} against {b[2][k]}" for k in keys))
            return 1

    if len(left) != len(right):
        print(f"{label}: records hold {len(left)} and {len(right)} edges")
        return 1

    print(f"{label}: equal over {len(left)} edges"
          + (f", {','.join(sorted(ignore))} left out" if ignore else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
