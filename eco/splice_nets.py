#!/usr/bin/env python3
# ---------------------------------------------------------------
# splice_nets.py  New wiring of the touched nets into the DEF
# ---------------------------------------------------------------
"""Write the patched DEF: the open design with the touched nets' wiring
taken from the scratch design. The start DEF, the open DEF and the
result must agree in every section but NETS, and in NETS on every net
that was not touched; otherwise nothing is written and the exit code
is 1."""

import argparse
import re
import sys

NET_START = re.compile(r"^    - (\S+) ")


def read_def(path):
    """Split a DEF into its lines outside NETS and its net entries."""
    head, nets, tail = [], {}, []
    order = []
    part = head
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            if line.startswith("NETS "):
                head.append("NETS\n")
                part = None
                continue
            if line.startswith("END NETS"):
                part = tail
            if part is not None:
                part.append(line)
                continue
            match = NET_START.match(line)
            if match:
                current = match.group(1)
                order.append(current)
                nets[current] = []
            if current is None:
                raise SystemExit(f"{path}: unparsed line in NETS: {line.rstrip()}")
            nets[current].append(line)
    if part is not tail:
        raise SystemExit(f"{path}: no END NETS")
    return head, order, nets, tail


def pins(lines):
    """The pins of a net entry, which lie before its first option."""
    return lines[0].split(" + ")[0].strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--open", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    touched = [name for name in open(args.touched).read().split() if name]
    start = read_def(args.start)
    opened = read_def(args.open)
    scratch = read_def(args.scratch)
    errors = []

    # Sections outside NETS. The scratch design's global route set a
    # gcell grid of its own, which is not taken over.
    for name, design in (("open", opened), ("scratch", scratch)):
        for index, part in ((0, "before NETS"), (3, "after NETS")):
            lines = design[index]
            if name == "scratch":
                lines = [line for line in lines if not line.startswith("GCELLGRID")]
                expected = [line for line in start[index] if not line.startswith("GCELLGRID")]
            else:
                expected = start[index]
            if lines != expected:
                errors.append(f"{name} DEF differs from the start {part}")

    # Nets
    new_nets = [name for name in opened[1] if name not in start[2]]
    for name in start[1]:
        if name not in opened[2]:
            errors.append(f"net {name} of the start is missing")
        elif name not in touched and opened[2][name] != start[2][name]:
            errors.append(f"net {name} was not touched but differs from the start")
    for name in touched:
        if name not in opened[2] or name not in scratch[2]:
            errors.append(f"touched net {name} is missing")
        elif pins(opened[2][name]) != pins(scratch[2][name]):
            errors.append(f"touched net {name} has other pins in the scratch design")
        elif not any("ROUTED" in line for line in scratch[2][name]):
            errors.append(f"touched net {name} has no wiring in the scratch design")
    for name in new_nets:
        if name not in touched:
            errors.append(f"new net {name} is not among the touched nets")
    if opened[1] != scratch[1]:
        errors.append("the open and scratch designs list other nets")

    if errors:
        for error in errors:
            print(f"FAIL {error}")
        return 1

    layers = {}
    with open(args.out, "w") as out:
        out.writelines(opened[0][:-1])
        out.write(f"NETS {len(opened[1])} ;\n")
        for name in opened[1]:
            lines = scratch[2][name] if name in touched else opened[2][name]
            out.writelines(lines)
            if name in touched:
                for layer in re.findall(r"\b(Metal\d|TopMetal\d|Via\d\w*|TopVia\d\w*)\b", "".join(lines[1:])):
                    layers.setdefault(layer, set()).add(name)
        out.writelines(opened[3])

    with open(args.report, "w") as report:
        report.write(f"touched nets  {len(touched)}\n")
        report.write(f"new nets      {len(new_nets)}\n")
        report.write(f"nets kept     {len(opened[1]) - len(touched)}\n")
        report.write("layers and vias of the new wiring (nets)\n")
        for layer in sorted(layers):
            report.write(f"  {layer:<12} {len(layers[layer])}\n")
    print(f"spliced {len(touched)} touched nets into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
