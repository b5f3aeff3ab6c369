#!/usr/bin/env python3
# ---------------------------------------------------------------
# compare_traces.py  First differing cycle of two probe traces
# ---------------------------------------------------------------
"""Exit status 0 when the traces agree, 1 when they differ and 2 when
a trace can't be read."""

import argparse
import sys

# Sample pins are free while dc_valid is low
IDLE_SAMPLE_PINS = ("dc_i", "dc_q")


class TraceError(Exception):
    pass


def read_trace(path):
    rows = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] not in ("C", "F") or len(words) < 3 or not words[1].isdigit():
                    raise TraceError(f"{path}: line {number} is not a trace row")
                fields = dict(word.split("=", 1) for word in words[2:] if "=" in word)
                if words[0] == "C" and fields.get("dc_valid") == "0":
                    for pin in IDLE_SAMPLE_PINS:
                        fields[pin] = "-"
                rows.append((words[0], int(words[1]), fields))
    except (OSError, UnicodeDecodeError) as error:
        raise TraceError(f"{path}: {error}")
    if not rows:
        raise TraceError(f"{path}: no trace rows")
    return rows


def first_difference(left, right, ignore):
    for index, (a, b) in enumerate(zip(left, right)):
        if a[0] != b[0] or a[1] != b[1]:
            return index, ["row kind or cycle"]
        names = list(a[2]) + [k for k in b[2] if k not in a[2]]
        keys = [k for k in names if k not in ignore and a[2].get(k) != b[2].get(k)]
        if keys:
            return index, keys
    return None, []


def show(label, row):
    kind, cycle, fields = row
    text = " ".join(f"{key}={value}" for key, value in fields.items())
    print(f"  {label} {kind} {cycle} {text}")


def main():
    parser = argparse.ArgumentParser(description="First differing cycle of two probe traces")
    parser.add_argument("left")
    parser.add_argument("right")
    parser.add_argument("--ignore", default="", help="fields left out, separated by commas")
    arguments = parser.parse_args()
    ignore = {name for name in arguments.ignore.split(",") if name}

    try:
        left = read_trace(arguments.left)
        right = read_trace(arguments.right)
    except TraceError as error:
        print(f"compare_traces: {error}")
        return 2

    index, keys = first_difference(left, right, ignore)
    if index is not None:
        kind, cycle, _ = left[index]
        line = "core" if kind == "C" else "fabric"
        print(f"traces differ at row {index + 1}, {line} line of core cycle {cycle}: {', '.join(keys)}")
        for row in range(max(0, index - 2), index + 1):
            show("A", left[row])
            show("B", right[row])
        return 1

    if len(left) != len(right):
        print(f"traces agree over {min(len(left), len(right))} rows, "
              f"but hold {len(left)} and {len(right)} rows")
        return 1

    print(f"traces agree over {len(left)} rows"
          + (f", {','.join(sorted(ignore))} left out" if ignore else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
