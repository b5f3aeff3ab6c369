#!/usr/bin/env python3
# ---------------------------------------------------------------
# power_analysis.py  Power by class, unit, clock level and gate
# ---------------------------------------------------------------

import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

SUM_LIMIT_MW = 0.001
BOUND_LIMIT  = 0.0001

CLASS_FIGURES = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                 "pad_power_mw"]
KIND_FIGURES = ["internal_power_mw", "switching_power_mw", "leakage_power_mw"]
OTHER_FIGURES = ["power_mw", "workload_ns"]

INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}

CLOCK_PORTS = ["core_clk", "fab_clk"]

# Names the flow gives to the cells it adds between registers
UNNAMED = re.compile(r"^(_\d+_|rebuffer\d+|fanout\d+|hold\d+|load_slew\d+|max_cap\d+|max_length\d+|wire\d+|"
                     r"split\d+|remap\d+|clone\d+|eco_\d+|eco_fanout_\d+)$")


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


def is_flop(cell):
    return re.match(r"sg13g2_s?df", cell) is not None


def is_latch(cell):
    return re.match(r"sg13g2_dl[lh]", cell) is not None


def is_gate(cell):
    return cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp")


def is_macro(cell):
    return cell.startswith("RM_")


def is_tie(cell):
    return cell in ("sg13g2_tiehi", "sg13g2_tielo")


def is_filler(cell):
    return re.match(r"sg13g2_(fill|decap)", cell) is not None


def is_clock_repeater(cell):
    return re.match(r"sg13g2_(buf|inv)_\d+$", cell) is not None


def mw(watts):
    return watts * 1e3


# ================================================================
# Sign-off outputs
# ================================================================
def read_report(path):
    try:
        with open(need(path)) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    figures = report.get("figures", {})
    for name in CLASS_FIGURES + KIND_FIGURES + OTHER_FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path} has no figure {name}")
    return figures


def read_instances(path):
    instances = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INSTANCE_COLUMNS:
            fail(f"{path} line 1: header {header}, expected {INSTANCE_COLUMNS}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_COLUMNS):
                fail(f"{path} line {number}: {len(fields)} fields, {len(INSTANCE_COLUMNS)} expected")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: unreadable power value")
            if fields[0] in instances:
                fail(f"{path} line {number}: {fields[0]} listed twice")
            instances[fields[0]] = {"cell": fields[1], "internal": values[0], "switching": values[1],
                                    "leakage": values[2], "total": values[3]}
    if not instances:
        fail(f"{path} lists no instance")
    return instances


# Each line sets the rate and static probability of one pin. The file
# ends with the loop that applies them, which is checked for balanced
# braces only.
def read_activity(path):
    rates = {}
    pattern = re.compile(r'set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    depth = None
    for number, line in enumerate(lines, start=1):
        if depth is not None:
            depth += line.count("{") - line.count("}")
            if depth < 0:
                fail(f"{path} line {number}: unbalanced braces")
            continue
        match = pattern.match(line)
        if match:
            try:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
            except ValueError:
                fail(f"{path} line {number}: unreadable rate {match.group(2)}")
        elif line.startswith("foreach "):
            depth = line.count("{") - line.count("}")
        else:
            fail(f"{path} line {number}: unparsed line: {line[:80]}")
    if depth is None or depth != 0:
        fail(f"{path} ends inside its loop or has none")
    if not rates:
        fail(f"{path} sets no activity")
    return rates


# ================================================================
# Routed netlist
# ================================================================
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")


def net_name(text):
    text = text.strip()
    if not text or re.fullmatch(r"\d+'[bhd][0-9a-fA-FxXzZ]+", text):
        return None
    if text.startswith("\\"):
        return text[1:]
    return text


def read_netlist(path):
    with open(need(path)) as handle:
        text = handle.read()
    statements = text.split(";")
    tail = statements.pop().strip()
    if tail != "endmodule":
        fail(f"{path} does not end with endmodule")
    ports = {}
    instances = {}
    line = 1
    for statement in statements:
        start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        body = statement.strip()
        if body.startswith("module "):
            continue
        match = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(\\?\S+)$", body)
        if match:
            if match.group(1) != "wire":
                name = net_name(match.group(5))
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", body, re.S)
        if not match:
            fail(f"{path} line {start}: unparsed statement: {body[:80]}")
        cell, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, expression in CONNECTION.findall(connections):
            if expression.startswith("{"):
                nets = [net_name(part) for part in expression[1:-1].split(",")]
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            else:
                pins[pin] = net_name(expression)
        rest = CONNECTION.sub("", connections).replace(",", "").strip()
        if rest:
            fail(f"{path} line {start}: unparsed connection of {name}: {rest[:80]}")
        if name in instances:
            fail(f"{path} line {start}: {name} placed twice")
        instances[name] = {"cell": cell, "pins": pins}
    if not instances:
        fail(f"{path} holds no instance")
    return ports, instances


def pin_is_output(pin):
    return pin.split("[")[0] in OUTPUT_PINS


def connect(ports, instances):
    drivers = {}
    loads = defaultdict(list)
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = (None, name)
        elif direction == "output":
            loads[name].append((None, name))
    for name, instance in instances.items():
        for pin, net in instance["pins"].items():
            if net is None:
                continue
            if pin_is_output(pin):
                if net in drivers:
                    fail(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for net in loads:
        if net not in drivers:
            fail(f"net {net} has loads but no driver")
    return drivers, loads


# ================================================================
# Clock trees
# ================================================================
# Each tree is followed from its port through buffers, inverters and
# clock gates. A gate's output starts a gated part, and depth counts
# the cells from the port, the first being depth 1.
def walk_clocks(instances, loads):
    cells = {}
    sinks = {}
    other_loads = []
    for port in CLOCK_PORTS:
        if port not in loads:
            fail(f"clock port {port} drives nothing")
        pending = [(port, 1, None)]
        while pending:
            net, depth, gate = pending.pop()
            for name, pin in loads.get(net, []):
                if name is None:
                    other_loads.append((port, f"port {pin}"))
                    continue
                cell = instances[name]["cell"]
                if is_gate(cell) and pin == "CLK":
                    cells[name] = {"root": port, "depth": depth, "gate": gate, "kind": "gate"}
                    output = instances[name]["pins"].get("GCLK")
                    if output:
                        pending.append((output, depth + 1, name))
                elif is_clock_repeater(cell) and pin == "A":
                    cells[name] = {"root": port, "depth": depth, "gate": gate, "kind": cell.split("_")[1]}
                    output = instances[name]["pins"].get("X") or instances[name]["pins"].get("Y")
                    if output:
                        pending.append((output, depth + 1, gate))
                elif (is_flop(cell) and pin == "CLK") or (is_latch(cell) and pin.startswith("GATE")) \
                        or (is_macro(cell) and pin.endswith("_CLK")):
                    sinks[name] = {"root": port, "gate": gate, "depth": depth}
                else:
                    other_loads.append((port, f"{name}/{pin}"))
    return cells, sinks, other_loads


# ================================================================
# Units
# ================================================================
def unit_of(name):
    match = re.match(r"((u|g)_[^.$]+)\.", name)
    return match.group(1) if match else None


def register_of(name):
    register = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]$", "", register)


# Fixed rows for the cells that belong to no unit
def fixed_row(name, cell, clock_cells):
    if name.startswith("spare_"):
        return "spare cells"
    if is_filler(cell):
        return "fillers and decaps"
    if cell == "sg13g2_antennanp":
        return "antenna diodes"
    if is_tie(cell):
        return "ties"
    if name in clock_cells:
        info = clock_cells[name]
        if info["root"] == "fab_clk":
            return "clock tree, fab_clk"
        if info["kind"] == "gate" or info["gate"]:
            return "clock tree, gates and gated trees"
        return "clock tree, free core_clk"
    if re.match(r"(input|output)\d+$", name):
        return "port buffers"
    if name.startswith("scan_en_tree_") or name.startswith("scan_lockup"):
        return "scan enable tree and lockup latch"
    return None


# Every unnamed cell is followed forward through combinational cells to
# the registers, gates, latches and macros whose inputs it reaches.
# Each reached instance is one bit of a mask, so that a register seen
# over several paths counts once.
def reach_endpoints(instances, loads, walk_set, endpoint_unit):
    bits = {}
    unit_masks = defaultdict(int)
    for name, unit in endpoint_unit.items():
        bits[name] = 1 << len(bits)
        unit_masks[unit] |= bits[name]
    masks = {}
    state = {}
    for start in walk_set:
        if start in masks:
            continue
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                mask = 0
                for net in outputs_of(instances[name]):
                    for load, pin in loads.get(net, []):
                        if load is None:
                            mask |= bits["output ports"]
                        elif load in bits:
                            mask |= bits[load]
                        elif load in masks:
                            mask |= masks[load]
                masks[name] = mask
                state[name] = 2
                continue
            if state.get(name) == 2:
                continue
            if state.get(name) == 1:
                fail(f"combinational loop through {name}")
            state[name] = 1
            stack.append((name, True))
            for net in outputs_of(instances[name]):
                for load, pin in loads.get(net, []):
                    if load is not None and load not in bits and load in walk_set and state.get(load) != 2:
                        if state.get(load) == 1:
                            fail(f"combinational loop through {load}")
                        stack.append((load, False))
    return masks, unit_masks


def outputs_of(instance):
    return [net for pin, net in instance["pins"].items() if net and pin_is_output(pin)]


def assign_units(power, instances, loads, clock_cells):
    rows = defaultdict(lambda: {"cells": 0, "power": 0.0})
    assigned = {}
    walk_set = set()
    for name, entry in power.items():
        cell = entry["cell"]
        if name not in instances and not is_filler(cell):
            fail(f"{name} ({cell}) has power but is not in the routed netlist")
        row = fixed_row(name, cell, clock_cells)
        if row is None and unit_of(name):
            row = unit_of(name)
        if row is None and UNNAMED.match(name):
            walk_set.add(name)
            continue
        if row is None and is_flop(cell):
            row = "top level registers"
        if row is None:
            fail(f"{name} ({cell}) fits no unit or row")
        rows[row]["cells"] += 1
        rows[row]["power"] += entry["total"]
        assigned[name] = {row: 1.0}
    for name in instances:
        if name not in power:
            fail(f"{name} is in the routed netlist but has no power")

    endpoint_unit = {"output ports": "port buffers"}
    for name, instance in instances.items():
        cell = instance["cell"]
        if (is_flop(cell) or is_latch(cell) or is_gate(cell) or is_macro(cell)) and name in assigned:
            endpoint_unit[name] = next(iter(assigned[name]))
    masks, unit_masks = reach_endpoints(instances, loads, walk_set, endpoint_unit)

    split = {"cells": 0, "power": 0.0}
    for name in walk_set:
        counts = {unit: bin(masks[name] & mask).count("1") for unit, mask in unit_masks.items()}
        counts = {unit: count for unit, count in counts.items() if count}
        total = sum(counts.values())
        if total == 0:
            counts, total = {"unloaded logic": 1}, 1
        if len(counts) > 1:
            split["cells"] += 1
            split["power"] += power[name]["total"]
        shares = {unit: count / total for unit, count in counts.items()}
        for unit, share in shares.items():
            rows[unit]["cells"] += share
            rows[unit]["power"] += power[name]["total"] * share
        assigned[name] = shares
    return rows, assigned, split, len(walk_set)


# ================================================================
# Gates and register groups
# ================================================================
def rate(activity, name, pin):
    key = f"{name}.{pin}"
    if key not in activity:
        fail(f"no activity for {key}")
    return activity[key]


def gate_table(instances, power, activity, clock_cells, sinks):
    gates = {}
    for name, info in clock_cells.items():
        if info["kind"] != "gate":
            continue
        clock_rate = rate(activity, name, "CLK")
        gated_rate = rate(activity, name, "GCLK")
        gates[name] = {"root": info["root"], "depth": info["depth"], "clk": clock_rate, "gclk": gated_rate,
                       "enabled": gated_rate / clock_rate if clock_rate else None,
                       "flops": 0, "flop_power": 0.0, "tree_power": 0.0}
    for name, info in clock_cells.items():
        if info["gate"]:
            gates[info["gate"]]["tree_power"] += power[name]["total"]
    for name, info in sinks.items():
        if info["gate"] and is_flop(instances[name]["cell"]):
            gates[info["gate"]]["flops"] += 1
            gates[info["gate"]]["flop_power"] += power[name]["total"]
    return gates


# A register loads a new value in a clocked cycle when at least one bit
# changes. Each bit's Q rate counts the cycles in which it changes, so
# the busiest bit bounds the load count from below and the sum of the
# bits from above.
def register_groups(instances, power, activity, sinks):
    groups = {}
    for name, instance in instances.items():
        if not is_flop(instance["cell"]) or name.startswith("spare_"):
            continue
        key = register_of(name)
        group = groups.setdefault(key, {"bits": 0, "power": 0.0, "gate": None, "gates": set(),
                                        "cycles": 0.0, "max_bit": 0.0, "sum_bits": 0.0})
        group["bits"] += 1
        group["power"] += power[name]["total"]
        gate = sinks.get(name, {}).get("gate")
        group["gates"].add(gate)
        clocked = rate(activity, name, "CLK") / 2
        changes = rate(activity, name, "Q")
        group["cycles"] = max(group["cycles"], clocked)
        if clocked:
            group["max_bit"] = max(group["max_bit"], changes / clocked)
            group["sum_bits"] += changes / clocked
    for key, group in groups.items():
        gates = sorted(group["gates"], key=lambda gate: gate or "")
        group["gate"] = gates[0] if len(gates) == 1 else None
        group["mixed"] = len(gates) > 1
    return groups


# ================================================================
# Exact loads from a simulation
# ================================================================
# The probe samples each gated register at every rising edge of its
# gate's output, before the edge takes effect, and compares it at the
# falling edge. The paths are those of the RTL under the testbench's
# instance dut.
def write_probe(path, groups, bench):
    gated = sorted((key, group["gate"]) for key, group in groups.items() if group["gate"])
    widest = max(groups[key]["bits"] for key, gate in gated)
    if widest > 1024:
        fail(f"a gated register has {widest} bits, the probe holds 1024")
    lines = ["// " + "-" * 63,
             f"// {os.path.basename(path)}  Loads of the gated registers per clocked cycle",
             "// " + "-" * 63,
             "",
             "`timescale 1ns/1ps",
             "",
             "module ttr_load_probe;",
             "",
             f"  localparam int GROUPS = {len(gated)};",
             "",
             "  longint edges [GROUPS];",
             "  longint loads [GROUPS];",
             "",
             "  initial",
             "    for (int index = 0; index < GROUPS; index++) begin",
             "      edges[index] = 0;",
             "      loads[index] = 0;",
             "    end",
             ""]
    for index, (key, gate) in enumerate(gated):
        register = f"{bench}.dut.{key}"
        clock = f"{bench}.dut.{gate.rsplit('.', 1)[0]}.gated_clk"
        lines += [f"  logic [1023:0] before_{index};",
                  f"  always @(posedge {clock}) begin",
                  f"    before_{index} = {{{register}}};",
                  f"    edges[{index}]++;",
                  "  end",
                  f"  always @(negedge {clock})",
                  f"    if ({{{register}}} != before_{index})",
                  f"      loads[{index}]++;",
                  ""]
    lines += ["  final begin",
              "    int handle;",
              "    string name;",
              "    if (!$value$plusargs(\"load_counts=%s\", name))",
              "      name = \"loads.txt\";",
              "    handle = $fopen(name, \"w\");"]
    for index, (key, gate) in enumerate(gated):
        lines.append(f"    $fdisplay(handle, \"{key} %0d %0d\", edges[{index}], loads[{index}]);")
    lines += ["    $fclose(handle);",
              "  end",
              "",
              "endmodule",
              "",
              f"bind {bench} ttr_load_probe load_probe ();"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(gated)


def read_loads(path, groups):
    loads = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if len(fields) != 3 or not fields[1].isdigit() or not fields[2].isdigit():
                fail(f"{path} line {number}: unparsed line: {line.strip()[:80]}")
            if fields[0] not in groups:
                fail(f"{path} line {number}: {fields[0]} is no register of the netlist")
            loads[fields[0]] = (int(fields[1]), int(fields[2]))
    for key, group in groups.items():
        if group["gate"] and key not in loads:
            fail(f"{path} has no count for {key}")
    return loads


# ================================================================
# Report
# ================================================================
def table(lines, header, rows, formats):
    widths = [len(title) for title in header]
    texts = []
    for row in rows:
        text = [format_value(value, fmt) for value, fmt in zip(row, formats)]
        texts.append(text)
        widths = [max(width, len(item)) for width, item in zip(widths, text)]
    left = [fmt == "s" for fmt in formats]
    def line(items):
        return "  ".join(item.ljust(width) if is_left else item.rjust(width)
                         for item, width, is_left in zip(items, widths, left)).rstrip()
    lines.append(line(header))
    lines.append("  ".join("-" * width for width in widths))
    lines.extend(line(text) for text in texts)
    lines.append("")


def format_value(value, fmt):
    if value is None:
        return "-"
    if fmt == "s":
        return str(value)
    return format(value, fmt)


def section(lines, title):
    lines.append(title)
    lines.append("=" * len(title))
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description="Power by class, unit, clock level and gate")
    parser.add_argument("--signoff", required=True, help="output folder of one sign-off level")
    parser.add_argument("--out", required=True, help="folder for the report and the tables")
    parser.add_argument("--write-probe", help="write the simulation probe of the gated registers and stop")
    parser.add_argument("--loads", help="load counts that the probe wrote")
    arguments = parser.parse_args()
    folder = arguments.signoff

    figures = read_report(os.path.join(folder, "report.json"))
    power = read_instances(os.path.join(folder, "power", "instances.tsv"))
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    ports, instances = read_netlist(os.path.join(folder, "layout", "final.v"))
    _, loads = connect(ports, instances)

    total_mw = figures["power_mw"]
    listed_mw = mw(sum(entry["total"] for entry in power.values()))
    if abs(listed_mw - total_mw) > SUM_LIMIT_MW:
        fail(f"instances sum to {listed_mw:.4f} mW, the report gives {total_mw:.4f} mW")
    class_mw = sum(figures[name] for name in CLASS_FIGURES)
    if abs(class_mw - total_mw) > SUM_LIMIT_MW:
        fail(f"classes sum to {class_mw:.4f} mW, the report gives {total_mw:.4f} mW")

    clock_cells, sinks, other_loads = walk_clocks(instances, loads)
    for name, instance in instances.items():
        if name.startswith("clkbuf_") and name not in clock_cells:
            fail(f"{name} is not reached from a clock port")
    rows, assigned, split, walked = assign_units(power, instances, loads, clock_cells)
    unit_mw = mw(sum(row["power"] for row in rows.values()))
    if abs(unit_mw - total_mw) > SUM_LIMIT_MW:
        fail(f"units sum to {unit_mw:.4f} mW, the report gives {total_mw:.4f} mW")

    gates = gate_table(instances, power, activity, clock_cells, sinks)
    groups = register_groups(instances, power, activity, sinks)
    if arguments.write_probe:
        count = write_probe(arguments.write_probe, groups, "ttr_monitor_tb")
        print(f"power_analysis: probe of {count} gated registers written to {arguments.write_probe}")
        return
    load_counts = read_loads(arguments.loads, groups) if arguments.loads else {}
    core_period_ns = 2e9 / activity["core_clk"] if activity.get("core_clk") else None

    lines = []
    lines.append(f"Power analysis of {os.path.abspath(folder)}")
    lines.append(f"{total_mw:.3f} mW over a workload of {figures['workload_ns'] / 1e3:.1f} us"
                 + (f", core_clk at {core_period_ns:.2f} ns" if core_period_ns else ""))
    lines.append("")

    # Classes
    section(lines, "1. Power by class")
    class_rows = [(name.replace("_power_mw", ""), figures[name], figures[name] / total_mw * 100)
                  for name in CLASS_FIGURES]
    class_rows.append(("total", class_mw, class_mw / total_mw * 100))
    table(lines, ["class", "mW", "%"], class_rows, ["s", ".3f", ".1f"])
    kind_rows = [(name.replace("_power_mw", ""), figures[name], figures[name] / total_mw * 100)
                 for name in KIND_FIGURES]
    table(lines, ["kind", "mW", "%"], kind_rows, ["s", ".3f", ".1f"])

    # Units
    section(lines, "2. Power by unit")
    lines.append(f"Unnamed logic and repair buffers ({walked} cells) are followed forward through")
    lines.append("combinational cells to the first register, latch, clock gate, macro input or output")
    lines.append(f"port. A cell that reaches several units is split between them in proportion to")
    lines.append(f"the instances it reaches in each ({split['cells']} cells, {mw(split['power']):.3f} mW), so cell")
    lines.append("counts of units can be fractional. Clock gates count in the gated trees, and logic")
    lines.append("that reaches only output ports counts with the port buffers.")
    lines.append("")
    unit_rows = sorted(rows.items(), key=lambda item: -item[1]["power"])
    table(lines, ["unit", "cells", "mW", "%"],
          [(name, row["cells"], mw(row["power"]), mw(row["power"]) / total_mw * 100) for name, row in unit_rows]
          + [("total", sum(row["cells"] for row in rows.values()), unit_mw, unit_mw / total_mw * 100)],
          ["s", ".1f", ".3f", ".1f"])
    lines.append(f"The rows sum to {unit_mw:.4f} mW against {total_mw:.4f} mW in the report.")
    clock_rows_mw = mw(sum(row["power"] for name, row in rows.items() if name.startswith("clock tree")))
    lines.append(f"The clock tree rows hold {clock_rows_mw:.3f} mW, the clock class {figures['clock_power_mw']:.3f} mW.")
    lines.append("")

    # ---------------- clock levels
    section(lines, "3. Power by clock-tree level")
    level_rows = []
    for port in CLOCK_PORTS:
        levels = defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0])
        for name, info in clock_cells.items():
            if info["root"] != port:
                continue
            slot = 2 if info["kind"] == "gate" else (4 if info["gate"] else 0)
            levels[info["depth"]][slot] += 1
            levels[info["depth"]][slot + 1] += mw(power[name]["total"])
        level_list = [(depth,) + tuple(levels[depth]) for depth in sorted(levels)]
        totals = tuple(sum(row[index] for row in level_list) for index in range(1, 7))
        lines.append(f"Tree of {port}, with the clock gates apart from the free and gated cells:")
        lines.append("")
        table(lines, ["depth", "free cells", "free mW", "gates", "gates mW", "gated cells", "gated mW"],
              level_list + [("total",) + totals], ["s", "d", ".3f", "d", ".3f", "d", ".3f"])
        for row in level_list:
            level_rows.append((port,) + row)
        free = [info["kind"] for info in clock_cells.values()
                if info["root"] == port and not info["gate"] and info["kind"] != "gate"]
        flops_free = sum(1 for name, info in sinks.items()
                         if info["root"] == port and not info["gate"] and is_flop(instances[name]["cell"]))
        flops_gated = sum(1 for name, info in sinks.items()
                          if info["root"] == port and info["gate"] and is_flop(instances[name]["cell"]))
        lines.append(f"The free part of {port} holds {free.count('buf')} buffers and {free.count('inv')} inverters,"
                     f" and clocks {flops_free} flops directly and {flops_gated} behind gates.")
        lines.append("")
    if other_loads:
        lines.append(f"Other loads of the clock nets ({len(other_loads)}): "
                     + ", ".join(sorted(load for port, load in other_loads)[:10]))
        lines.append("")

    # Gates
    section(lines, "4. Clock gates")
    lines.append("The enabled fraction is the gate's GCLK transitions over its CLK transitions. Flop")
    lines.append("power is that of the flops behind the gate, tree power that of the buffers between.")
    lines.append("")
    gate_rows = sorted(gates.items(), key=lambda item: -item[1]["flop_power"])
    table(lines, ["gate", "clock", "enabled", "flops", "flop mW", "tree mW"],
          [(name, info["root"], info["enabled"], info["flops"], mw(info["flop_power"]), mw(info["tree_power"]))
           for name, info in gate_rows], ["s", "s", ".4f", "d", ".3f", ".3f"])
    enabled = [info["enabled"] for info in gates.values() if info["enabled"] is not None]
    if enabled:
        weighted = sum(info["enabled"] * info["flops"] for info in gates.values() if info["enabled"] is not None)
        flops = sum(info["flops"] for info in gates.values() if info["enabled"] is not None)
        lines.append(f"{len(gates)} gates, enabled {min(enabled):.4f} to {max(enabled):.4f} of the cycles,"
                     f" {weighted / flops:.4f} weighted by flops.")
        lines.append("")

    # ---------------- register groups
    section(lines, "5. Loads of the gated registers")
    lines.append("For each register behind one gate, the fraction of its clocked cycles in which it")
    lines.append("loads a new value. The activity gives only per-bit rates, so the busiest bit gives a")
    lines.append("lower bound and the sum of the bits an upper bound, capped at 1. Changes by reset")
    lines.append("count as loads.")
    lines.append("")
    gated = [(key, group) for key, group in groups.items() if group["gate"]]
    gated.sort(key=lambda item: (item[1]["gate"], item[0]))
    header = ["register", "gate", "bits", "enabled", "load lower", "load upper"]
    formats = ["s", "s", "d", ".4f", ".4f", ".4f"]
    if load_counts:
        header.append("load sim")
        formats.append(".4f")
    group_rows = []
    for key, group in gated:
        row = [key, group["gate"].rsplit(".", 1)[0], group["bits"], gates[group["gate"]]["enabled"],
               group["max_bit"], min(1.0, group["sum_bits"])]
        if load_counts:
            edges, changes = load_counts[key]
            row.append(changes / edges if edges else None)
        group_rows.append(tuple(row) + (mw(group["power"]),))
    table(lines, header + ["mW"], group_rows, formats + [".3f"])
    if load_counts:
        lines.append("The simulated fraction counts the rising edges of the gate's output after which the")
        lines.append("register holds a new value at the falling edge, in the testbench's workload run on")
        lines.append("the RTL. That run starts from X, so a first change out of X is not counted.")
        outside = [row[0] for row in group_rows
                   if row[6] is not None and not row[4] - BOUND_LIMIT <= row[6] <= row[5] + BOUND_LIMIT]
        lines.append(f"{len(outside)} of {len(group_rows)} simulated fractions lie outside the bounds by more than"
                     f" {BOUND_LIMIT}" + (": " + ", ".join(outside) if outside else "."))
        lines.append("")
    mixed = sorted(key for key, group in groups.items() if group["mixed"])
    if mixed:
        lines.append(f"Registers split over several gates or the free clock ({len(mixed)}): " + ", ".join(mixed))
        lines.append("")

    # Largest
    section(lines, "6. Largest consumers")
    lines.append("Instances:")
    lines.append("")
    largest = sorted(power.items(), key=lambda item: -item[1]["total"])[:10]
    table(lines, ["instance", "cell", "row", "mW"],
          [(name, entry["cell"], max(assigned[name], key=assigned[name].get), mw(entry["total"]))
           for name, entry in largest], ["s", "s", "s", ".4f"])
    lines.append("Register groups:")
    lines.append("")
    largest = sorted(groups.items(), key=lambda item: -item[1]["power"])[:10]
    table(lines, ["register", "bits", "clock", "mW"],
          [(key, group["bits"], (group["gate"] or "free").replace(".u_cell", "") if not group["mixed"] else "mixed",
            mw(group["power"])) for key, group in largest], ["s", "d", "s", ".4f"])

    os.makedirs(arguments.out, exist_ok=True)
    report_path = os.path.join(arguments.out, "power_analysis.txt")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    with open(os.path.join(arguments.out, "power_units.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "cells", "power_mw"])
        for name, row in unit_rows:
            writer.writerow([name, f"{row['cells']:.2f}", f"{mw(row['power']):.6f}"])
    with open(os.path.join(arguments.out, "power_levels.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["clock", "depth", "free_cells", "free_mw", "gates", "gates_mw", "gated_cells", "gated_mw"])
        for row in level_rows:
            writer.writerow([row[0], row[1], row[2], f"{row[3]:.6f}", row[4], f"{row[5]:.6f}", row[6],
                             f"{row[7]:.6f}"])
    print(f"power_analysis: {total_mw:.3f} mW in {len(rows)} rows, written to {report_path}")


if __name__ == "__main__":
    main()
