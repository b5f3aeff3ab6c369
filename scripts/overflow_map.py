#!/usr/bin/env python3
# ---------------------------------------------------------------
# overflow_map.py  Places of the global route's overflowed edges
# ---------------------------------------------------------------

import argparse
import math
import os
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ================================================================
# Congestion report
# ================================================================
def read_report(path):
    violations = []
    current = None
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line.startswith("violation type:"):
                current = {"direction": line.split(":", 1)[1].split()[0].lower(), "nets": []}
                violations.append(current)
            elif line.startswith("srcs:") and current is not None:
                current["nets"] = [word[4:].replace("\\", "") for word in line.split()[1:] if word.startswith("net:")]
            elif line.startswith("comment:") and current is not None:
                fields = dict(re.findall(r"(\w+):(\d+)", line))
                current["capacity"] = int(fields["capacity"])
                current["usage"] = int(fields["usage"])
                current["overflow"] = int(fields["congestion"])
            elif line.startswith("bbox") and current is not None:
                match = re.search(r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", line)
                if not match:
                    fail(f"unreadable bbox in {path}: {line}")
                current["box"] = tuple(float(value) for value in match.groups()[:4])
                current["layer"] = match.group(5)
    for violation in violations:
        if "box" not in violation or "overflow" not in violation:
            fail(f"incomplete violation in {path}")
    return violations


# ================================================================
# Global-route log
# ================================================================
# The last congestion table gives each layer's overflowed edges, split
# into horizontal and vertical maxima and a total.
def read_log(path):
    layers = {}
    directions = {}
    pitches = {}
    adjustments = {}
    with open(path) as log:
        lines = log.readlines()
    for line in lines:
        match = re.search(r"Layer (\S+)\s+Track-Pitch = ([\d.]+)", line)
        if match:
            pitches[match.group(1)] = float(match.group(2))
        if "Adjustments of layers" in line:
            for layer, percent in re.findall(r"(\w+) (\d+)%", line):
                adjustments[layer] = int(percent) / 100.0
        match = re.match(r"(Metal\d|TopMetal\d)\s+(Horizontal|Vertical)\s+\d+", line)
        if match:
            directions[match.group(1)] = match.group(2).lower()
    start = max((index for index, line in enumerate(lines) if "Final congestion report" in line), default=-1)
    if start < 0:
        fail(f"no final congestion table in {path}")
    for line in lines[start:]:
        match = re.match(r"(Metal\d|TopMetal\d)\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", line)
        if match:
            layers[match.group(1)] = int(match.group(4))
        elif line.startswith("Total"):
            break
    if not layers:
        fail(f"no layer rows in the congestion table of {path}")
    capacities = {layer: (pitches[layer], adjustments.get(layer, 0.0)) for layer in pitches}
    return layers, directions, capacities


# ================================================================
# LEF sizes and pin edges
# ================================================================
# The pin edge of a macro is the edge nearest the centre of its signal
# pins, in the unflipped view.
def read_lefs(paths):
    sizes = {}
    pin_edges = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        pin_use = None
        pin_ys = defaultdict(list)
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SITE" and len(words) == 2 and macro is None:
                    site = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "SIZE" and site is not None:
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "PIN":
                    pin_use = "SIGNAL"
                elif words[0] == "OBS":
                    pin_use = None
                elif words[0] == "USE" and pin_use is not None:
                    pin_use = words[1].rstrip(";")
                elif words[0] == "RECT" and pin_use == "SIGNAL" and macro is not None:
                    pin_ys[macro].append((float(words[2]) + float(words[4])) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                    pin_use = None
        for name, ys in pin_ys.items():
            height = sizes[name][1]
            pin_edges[name] = "south" if sum(ys) / len(ys) < height / 2 else "north"
    return sizes, pin_edges, sites


# ================================================================
# DEF outline, macros, pins and nets
# ================================================================
def read_def(path, sizes, wanted_nets):
    units = 1000.0
    die = None
    rows = []
    macros = {}
    places = {}
    pins = {}
    net_members = defaultdict(list)
    section = None
    pin_name = None
    net_name = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                units = float(words[3])
            elif head == "DIEAREA":
                numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                die = tuple(numbers[:4])
            elif head == "ROW":
                rows.append((words[2], float(words[3]) / units, float(words[4]) / units,
                             int(words[7]), float(words[11]) / units))
            elif head in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                section = head
            elif head == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and head == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    x, y = float(match.group(1)) / units, float(match.group(2)) / units
                    name = words[1].replace("\\", "")
                    places[name] = (x, y)
                    if words[2] in sizes and sizes[words[2]][0] > 50:
                        width, height = sizes[words[2]]
                        macros[name] = {"master": words[2], "orient": match.group(3),
                                            "box": (x, y, x + width, y + height)}
            elif section == "PINS":
                if head == "-":
                    pin_name = words[1]
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and pin_name is not None:
                    pins[pin_name] = (float(match.group(1)) / units, float(match.group(2)) / units)
                    pin_name = None
            elif section == "NETS":
                if head == "-":
                    net_name = words[1].replace("\\", "")
                if net_name in wanted_nets:
                    for instance, terminal in re.findall(r"\( (\S+) (\S+) \)", line):
                        net_members[net_name].append((instance.replace("\\", ""), terminal))
                if line.rstrip().endswith(";"):
                    net_name = None
    if die is None or not rows or not macros:
        fail(f"{path} gives no die, rows or macros")
    return units, die, rows, macros, places, pins, net_members


# Rows stop at the macros, which stand on the core edges, so the core
# is the envelope of both.
def core_box(rows, sites, macros):
    boxes = [macro["box"] for macro in macros.values()]
    for site, x, y, count, step in rows:
        height = sites.get(site, (0.0, 0.0))[1]
        boxes.append((x, y, x + count * step, y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# ================================================================
# Places
# ================================================================
def distance(box, point):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


def side_of(box, point):
    gaps = {"west": box[0] - point[0], "east": point[0] - box[2],
            "south": box[1] - point[1], "north": point[1] - box[3]}
    return max(gaps, key=gaps.get)


# A flip about the x axis (FS, MX) turns a south pin edge north.
def pin_edge(macro, pin_edges):
    edge = pin_edges.get(macro["master"])
    if edge and macro["orient"] in ("FS", "MX", "S", "R180"):
        edge = "north" if edge == "south" else "south"
    return edge


def ring_side(core, point):
    if point[0] > core[2]:
        return "east"
    if point[0] < core[0]:
        return "west"
    if point[1] > core[3]:
        return "north"
    if point[1] < core[1]:
        return "south"
    return None


def unit_of(net):
    for prefix in ("clknet_", "scan_en_tree"):
        if net.startswith(prefix):
            return prefix.rstrip("_")
    if "." in net:
        return net.split(".")[0]
    return "top"


# ================================================================
# Guides
# ================================================================
# The guides of the last global route give each net's layers. A net
# counts on a layer at a gcell when one of its guides there spans more
# than one gcell along the layer's direction.
def read_guides(path, boxes, directions, units):
    counts = [defaultdict(int) for _ in boxes]
    net = None
    with open(path) as guides:
        for line in guides:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
                continue
            if len(words) != 5:
                continue
            layer = words[4]
            direction = directions.get(layer)
            if direction is None:
                continue
            x0, y0, x1, y1 = (float(word) / units for word in words[:4])
            for index, box in enumerate(boxes):
                if x0 < box[2] and x1 > box[0] and y0 < box[3] and y1 > box[1]:
                    span = (y1 - y0) if direction == "vertical" else (x1 - x0)
                    size = (box[3] - box[1]) if direction == "vertical" else (box[2] - box[0])
                    if span > size * 1.5:
                        counts[index][layer] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Places of the global route's overflowed edges.")
    parser.add_argument("--report", required=True, help="global-route congestion report")
    parser.add_argument("--def", dest="design", required=True, help="routed DEF")
    parser.add_argument("--log", required=True, help="global-route log")
    parser.add_argument("--guides", help="route guides of the last global route")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--core", nargs=4, type=float, help="core area, x0 y0 x1 y1 in um")
    arguments = parser.parse_args()

    # The router writes no report when its final route has no overflow.
    # A missing report then stands for an empty one, and the count check
    # below holds it to the log's final table.
    try:
        violations = read_report(arguments.report) if os.path.exists(arguments.report) else []
        layer_totals, directions, capacities = read_log(arguments.log)
        sizes, pin_edges, sites = read_lefs(arguments.lef)
        wanted = {net for violation in violations for net in violation["nets"]}
        units, die, rows, macros, places, pins, members = read_def(arguments.design, sizes, wanted)
    except (OSError, KeyError, ValueError, IndexError) as error:
        fail(f"cannot read the inputs: {error}")
    # The report and the log's last table come from the same route, so
    # their counts must agree.
    edges = sum(violation["overflow"] for violation in violations)
    if edges != sum(layer_totals.values()):
        fail(f"{arguments.report} gives {edges} overflowed edges and {arguments.log} {sum(layer_totals.values())}")
    if not violations:
        source = arguments.report if os.path.exists(arguments.report) else f"{arguments.log}, and no report was written"
        print(f"overflow_map: no overflowed edge in {source}")
        return 0

    core = tuple(arguments.core) if arguments.core else core_box(rows, sites, macros)
    print(f"overflow_map: {len(violations)} gcells, {edges} overflowed edges in {arguments.report}")
    print("layers in the log: " + ", ".join(f"{layer} {count}" for layer, count in layer_totals.items() if count))
    print(f"core ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f})")
    print()

    # Layer of each edge
    # Where the report leaves the layer out, the candidates are the
    # layers of the edge's direction that the log shows overflowed. With
    # guides, each candidate's nets are set against its free tracks,
    # the gcell's width over the pitch less the route's adjustment, and
    # the layers over them are kept. Blockages are not counted, so this
    # is an upper bound beside a macro.
    guide_counts = None
    if arguments.guides:
        try:
            guide_counts = read_guides(arguments.guides, [violation["box"] for violation in violations],
                                       directions, units)
        except OSError as error:
            fail(f"cannot read the guides: {error}")

    groups = defaultdict(list)
    for index, violation in enumerate(violations):
        box = violation["box"]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if violation["layer"] not in ("-", ""):
            layers = [violation["layer"]]
        else:
            layers = [layer for layer, count in layer_totals.items()
                      if count and directions.get(layer) == violation["direction"]]
        violation["guides"] = guide_counts[index] if guide_counts else {}
        violation["free"] = {}
        for layer in layers:
            if layer in capacities:
                pitch, adjustment = capacities[layer]
                width = (box[2] - box[0]) if violation["direction"] == "vertical" else (box[3] - box[1])
                violation["free"][layer] = int(width / pitch * (1.0 - adjustment))
        over = [layer for layer in layers
                if layer in violation["free"] and violation["guides"].get(layer, 0) > violation["free"][layer]]
        violation["layers"] = over if guide_counts and len(over) >= 1 else layers

        name, macro = min(macros.items(), key=lambda item: distance(item[1]["box"], centre))
        side = side_of(macro["box"], centre)
        gap = distance(macro["box"], centre)
        edge_note = " (pin edge)" if side == pin_edge(macro, pin_edges) else ""
        ring = ring_side(core, centre)
        if ring:
            place = f"{ring} pin ring, {side} of {name}{edge_note}"
        else:
            place = f"{side} of {name}{edge_note}"
        pin_name, pin_point = min(pins.items(), key=lambda item: math.dist(item[1], centre))
        violation["pin"] = (pin_name, math.dist(pin_point, centre))
        violation["gap"] = gap
        groups[place].append(violation)

    for place, group in sorted(groups.items(), key=lambda item: -sum(v["overflow"] for v in item[1])):
        count = sum(violation["overflow"] for violation in group)
        x0 = min(violation["box"][0] for violation in group)
        y0 = min(violation["box"][1] for violation in group)
        x1 = max(violation["box"][2] for violation in group)
        y1 = max(violation["box"][3] for violation in group)
        print(f"PLACE {place}: {count} edges in ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f})")
        for violation in group:
            box = violation["box"]
            layers = " or ".join(violation["layers"]) or "?"
            guides = " ".join(f"{layer} {violation['guides'].get(layer, 0)} of {free}"
                              for layer, free in sorted(violation["free"].items()))
            pin_name, pin_gap = violation["pin"]
            print(f"  ({box[0]:8.2f}, {box[1]:8.2f}) to ({box[2]:8.2f}, {box[3]:8.2f})  {violation['direction']:<10} "
                  f"{layers:<16} usage {violation['usage']:>3} of {violation['capacity']:>3}  "
                  f"macro {violation['gap']:5.1f} um  pin {pin_name} {pin_gap:5.1f} um"
                  + (f"  nets by guide {guides}" if guide_counts else ""))

        # Nets through the place, by unit, with the span of their cells
        nets = sorted({net for violation in group for net in violation["nets"]})
        by_unit = defaultdict(list)
        for net in nets:
            by_unit[unit_of(net)].append(net)
        print(f"  nets ({len(nets)}): " + ", ".join(f"{unit} {len(names)}" for unit, names in sorted(by_unit.items())))
        for net in nets:
            points = []
            ends = []
            for instance, terminal in members.get(net, []):
                if instance == "PIN" and terminal in pins:
                    points.append(pins[terminal])
                    ends.append(terminal)
                elif instance in macros:
                    ends.append(instance)
                elif instance in places:
                    points.append(places[instance])
            if points:
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                span = f"cells x {min(xs):7.1f} to {max(xs):7.1f}, y {min(ys):7.1f} to {max(ys):7.1f}"
            else:
                span = "no placed cells"
            print(f"    {net:<48} {span}" + (f", and {' '.join(ends)}" if ends else ""))
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
