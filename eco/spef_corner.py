#!/usr/bin/env python3
# ---------------------------------------------------------------
# spef_corner.py  Corner parasitics scaled from a nominal SPEF
# ---------------------------------------------------------------
"""Scale every resistance and capacitance of a SPEF file by one factor.

The layout's extraction rules have a single, nominal model. The slow
corner takes 1.11 and the fast one 0.89 of it, the spread of the kit's
own corner rules about nominal.

usage: spef_corner.py FACTOR IN.spef OUT.spef
"""

import sys


def scaled(text, factor):
    return f"{float(text) * factor:.6g}"


def main(argv):
    if len(argv) != 4:
        raise SystemExit(__doc__)
    factor = float(argv[1])
    nets = values = 0
    section = None
    with open(argv[2]) as source, open(argv[3], "w") as target:
        for line in source:
            words = line.split()
            if not words:
                target.write(line)
                continue
            head = words[0]
            if head == "*D_NET":
                words[2] = scaled(words[2], factor)
                nets += 1
                section = None
                line = " ".join(words) + "\n"
            elif head in ("*CAP", "*RES"):
                section = head
            elif head.startswith("*") and not head[1:].isdigit():
                section = None
            elif section and head.isdigit():
                words[-1] = scaled(words[-1], factor)
                values += 1
                line = " ".join(words) + "\n"
            target.write(line)
    if nets == 0 or values == 0:
        raise SystemExit(f"spef_corner: nothing scaled in {argv[2]}")
    print(f"spef_corner: {nets} nets, {values} values scaled by {factor}")


if __name__ == "__main__":
    main(sys.argv)
