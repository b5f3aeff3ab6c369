#!/usr/bin/env python3
# ---------------------------------------------------------------
# power_windows.py  Rank workload windows by switched capacitance
# ---------------------------------------------------------------

import argparse
import csv
import json
import os
import re
import sys


class InputError(Exception):
    pass


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise InputError(f"missing input {path}")


# ================================================================
# Liberty pin capacitance
# ================================================================
# Only the pin and bus groups' own capacitance attribute is read. A bus
# pin such as A_ADDR[3] takes its bus's value when it has none.
def read_liberty(paths):
    caps = {}
    group = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;')
    for path in paths:
        need(path)
        stack = []
        cell = None
        with open(path) as handle:
            for line in handle:
                match = group.match(line)
                if match:
                    kind, name = match.group(1), match.group(2).strip()
                    if kind == "cell":
                        cell = name
                    stack.append((kind, name))
                    line = line[match.end():]
                else:
                    match = attribute.match(line)
                    if match and stack and stack[-1][0] in ("pin", "bus") and cell:
                        caps.setdefault((cell, stack[-1][1]), float(match.group(1)))
                opened = line.count("{") - line.count("}")
                if opened > 0:
                    stack.extend([("other", "")] * opened)
                elif opened < 0:
                    for _ in range(-opened):
                        if not stack:
                            raise InputError(f"{path}: unbalanced braces")
                        kind, _name = stack.pop()
                        if kind == "cell":
                            cell = None
        if stack:
            raise InputError(f"{path}: file ends inside a group")
    return caps


def pin_capacitance(caps, cell, pin):
    if (cell, pin) in caps:
        return caps[(cell, pin)]
    bus = pin.split("[", 1)[0]
    return caps.get((cell, bus))


# ================================================================
# Net capacitance from the SPEF
# ================================================================
# Each net's capacitance is its extracted total plus the input pins that
# it drives, since the SPEF is written without pin capacitance.
def plain_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path, caps):
    need(path)
    names = {}
    nets = {}
    unit = None
    missing_pins = set()
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise InputError(f"{path}: unparsed line: {line.strip()}")
                key = fields[1]
                net = plain_name(names.get(key, key))
                nets[net] = float(fields[2]) * unit
                section = "net"
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP") or line.startswith("*RES"):
                section = "other"
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "map" and line.startswith("*"):
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].strip()
                else:
                    section = None
            elif section == "conn" and line.startswith("*I "):
                fields = line.split()
                if fields[2] != "I":
                    continue
                instance, pin = fields[1].rsplit(":", 1)
                cell = fields[fields.index("*D") + 1] if "*D" in fields else None
                value = pin_capacitance(caps, cell, pin)
                if value is None:
                    missing_pins.add((cell, pin))
                    continue
                nets[net] += value
    if unit is None:
        raise InputError(f"{path}: no *C_UNIT line")
    if not nets:
        raise InputError(f"{path}: no *D_NET section")
    if missing_pins:
        listed = ", ".join(f"{cell}/{pin}" for cell, pin in sorted(missing_pins, key=str)[:5])
        raise InputError(f"{path}: {len(missing_pins)} load pins have no Liberty capacitance ({listed})")
    return nets


# ================================================================
# Events of the bench run
# ================================================================
def read_events(path):
    need(path)
    events = []
    end = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or not fields[0].isdigit():
                raise InputError(f"{path} line {number}: unparsed: {line.strip()}")
            if fields[1] == "end":
                end = int(fields[0])
            elif end is not None:
                raise InputError(f"{path} line {number}: event after the end line")
            else:
                events.append((int(fields[0]), fields[1]))
    if end is None:
        raise InputError(f"{path}: no end line, the run did not finish")
    return events, end


# ================================================================
# Value dump
# ================================================================
# Toggles between 0 and 1 count; a change from or to x or z does not.
# Each identifier's capacitance is the sum over the nets named by it.
def read_header(handle, path, scope, nets):
    path_now = []
    bits = {}
    mapped = set()
    var = re.compile(r"^\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[(\d+)(?::(\d+))?\])?\s+\$end")
    for line in handle:
        line = line.strip()
        if line.startswith("$scope"):
            path_now.append(line.split()[2])
        elif line.startswith("$upscope"):
            path_now.pop()
        elif line.startswith("$var"):
            if ".".join(path_now) != scope:
                continue
            match = var.match(line)
            if not match:
                raise InputError(f"{path}: unparsed header line: {line}")
            width, code, name = int(match.group(1)), match.group(2), plain_name(match.group(3))
            if width == 1 and match.group(4) is None:
                names = [name]
            else:
                high = int(match.group(4)) if match.group(4) is not None else width - 1
                low = int(match.group(5)) if match.group(5) is not None else high
                step = -1 if high >= low else 1
                names = [f"{name}[{index}]" for index in range(high, low + step, step)]
            values = []
            for bit_name in names:
                value = nets.get(bit_name, 0.0)
                if bit_name in nets:
                    mapped.add(bit_name)
                values.append(value)
            if code in bits:
                bits[code] = [a + b for a, b in zip(bits[code], values)]
            else:
                bits[code] = values
        elif line.startswith("$enddefinitions"):
            return bits, mapped
    raise InputError(f"{path}: no $enddefinitions line")


def read_dump(path, scope, nets, bin_ps, end_ps):
    need(path)
    bins = [0.0] * (end_ps // bin_ps + 1)
    toggles = [0] * len(bins)
    with open(path) as handle:
        bits, mapped = read_header(handle, path, scope, nets)
        if not bits:
            raise InputError(f"{path}: no variable in scope {scope}")
        scalar = {code: values[0] for code, values in bits.items() if len(values) == 1}
        vector = {code: values for code, values in bits.items() if len(values) > 1}
        last = {}
        time = 0
        index = 0
        number = 0
        for line in handle:
            number += 1
            first = line[0]
            if first == "0" or first == "1":
                code = line[1:].rstrip("\n")
                before = last.get(code)
                last[code] = first
                if before is not None and before != first and (before == "0" or before == "1"):
                    cap = scalar.get(code)
                    if cap is None:
                        if code not in vector:
                            raise InputError(f"{path}: change of unknown identifier {code}")
                        continue
                    bins[index] += cap
                    toggles[index] += 1
            elif first == "#":
                time = int(line[1:])
                index = time // bin_ps
                if index >= len(bins):
                    raise InputError(f"{path}: time {time} ps lies after the workload's end at {end_ps} ps")
            elif first == "x" or first == "z" or first == "X" or first == "Z":
                last[line[1:].rstrip("\n")] = "x"
            elif first == "b":
                fields = line.split()
                if len(fields) != 2:
                    raise InputError(f"{path}: unparsed line: {line.strip()}")
                value, code = fields[0][1:], fields[1]
                caps = vector.get(code)
                if caps is None and code in scalar:
                    caps = [scalar[code]]
                if caps is None:
                    raise InputError(f"{path}: change of unknown identifier {code}")
                value = value.rjust(len(caps), "0" if value[0] in "01" else value[0])
                before = last.get(code)
                last[code] = value
                if before is None:
                    continue
                for old, new, cap in zip(before, value, caps):
                    if old != new and old in "01" and new in "01":
                        bins[index] += cap
                        toggles[index] += 1
            elif first == "$" or first == "\n":
                continue
            else:
                raise InputError(f"{path}: unparsed line: {line.strip()}")
        if number == 0:
            raise InputError(f"{path}: no value changes")
    return bins, toggles, time, mapped


# ================================================================
# Windows
# ================================================================
def rank(bins, step, length):
    windows = []
    for start in range(0, len(bins) - length + 1):
        windows.append((sum(bins[start:start + length]), start))
    windows.sort(key=lambda item: (-item[0], item[1]))
    return windows


def distinct(windows, length, count):
    chosen = []
    for value, start in windows:
        if all(abs(start - other) >= length for _v, other in chosen):
            chosen.append((value, start))
        if len(chosen) == count:
            break
    return chosen


def event_counts(events, start_ps, end_ps):
    counts = {}
    for time, name in events:
        if start_ps <= time < end_ps:
            counts[name] = counts.get(name, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Rank windows of a workload by switched capacitance.")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--events", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--report", required=True, help="sign-off report of the level, for its workload length")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--scope", default="ttr_monitor_tb.dut")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--cycles", type=int, default=56)
    parser.add_argument("--steps", type=int, default=8, help="window starts per window length")
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--supply-v", type=float, default=1.2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.cycles % args.steps:
        fail(f"--cycles {args.cycles} is not a multiple of --steps {args.steps}")
    period_ps = round(args.period_ns * 1000)
    bin_ps = period_ps * args.cycles // args.steps
    window_ps = bin_ps * args.steps

    try:
        events, end_ps = read_events(args.events)
        caps = read_liberty(args.liberty)
        nets = read_spef(args.spef, caps)
        bins, toggles, last_ps, mapped = read_dump(args.vcd, args.scope, nets, bin_ps, end_ps)
    except InputError as error:
        fail(error)

    # The sign-off's activity run must have lasted as long as this one
    try:
        need(args.report)
        workload_ns = json.load(open(args.report))["figures"]["workload_ns"]
        workload_ns = workload_ns["value"] if isinstance(workload_ns, dict) else workload_ns
    except (InputError, KeyError, ValueError) as error:
        fail(f"no workload length in {args.report}: {error}")
    if abs(workload_ns * 1000 - end_ps) > period_ps:
        fail(f"the run ends at {end_ps / 1000:.2f} ns, the sign-off's workload at {workload_ns:.2f} ns")

    # Coverage of the dump
    if end_ps - last_ps > period_ps:
        fail(f"the dump ends at {last_ps / 1000:.2f} ns, the workload at {end_ps / 1000:.2f} ns")
    total_cap = sum(nets.values())
    mapped_cap = sum(nets[name] for name in mapped)
    if mapped_cap < 0.95 * total_cap:
        fail(f"the dump names nets of {mapped_cap:.1f} pF, {100 * mapped_cap / total_cap:.1f}% of the "
             f"{total_cap:.1f} pF extracted, below 95%")

    os.makedirs(args.out, exist_ok=True)
    scale = 0.5 * args.supply_v ** 2 / (window_ps * 1e-12) * 1e-12 * 1e3

    # Every window start
    windows = rank(bins, args.steps, args.steps)
    with open(os.path.join(args.out, "windows.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["from_ns", "to_ns", "switched_pf", "toggles", "switching_mw"])
        for start in range(0, len(bins) - args.steps + 1):
            value = sum(bins[start:start + args.steps])
            writer.writerow([f"{start * bin_ps / 1000:.2f}", f"{(start * bin_ps + window_ps) / 1000:.2f}",
                             f"{value:.3f}", sum(toggles[start:start + args.steps]), f"{value * scale:.3f}"])

    # Distinct top windows
    top = distinct(windows, args.steps, args.top)
    classes = sorted({name for _time, name in events})
    with open(os.path.join(args.out, "ranking.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["rank", "from_ns", "to_ns", "switched_pf", "switching_mw"] + classes)
        for position, (value, start) in enumerate(top, 1):
            start_ps = start * bin_ps
            counts = event_counts(events, start_ps, start_ps + window_ps)
            writer.writerow([position, f"{start_ps / 1000:.2f}", f"{(start_ps + window_ps) / 1000:.2f}",
                             f"{value:.3f}", f"{value * scale:.3f}"] + [counts.get(name, 0) for name in classes])

    # Spans of the workload
    # Samples stream from the first to the last one. Host reading begins a
    # window after the last datapath event, when the pipeline has drained,
    # and lasts to the end.
    samples = [time for time, name in events if name == "sample"]
    datapath = [time for time, name in events if not name.startswith("host_")]
    if not samples:
        fail(f"{args.events} holds no sample")
    spans = [("streaming", samples[0], samples[-1] + period_ps),
             ("host_reading", max(datapath) + period_ps + window_ps, end_ps)]
    with open(os.path.join(args.out, "spans.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["name", "from_ns", "to_ns", "switched_pf", "switching_mw"] + classes)
        for name, start_ps, stop_ps in spans:
            first, last = start_ps // bin_ps, stop_ps // bin_ps
            value = sum(bins[first:last])
            counts = event_counts(events, start_ps, stop_ps)
            mean = value * 0.5 * args.supply_v ** 2 / ((last - first) * bin_ps * 1e-12) * 1e-9
            writer.writerow([name, f"{start_ps / 1000:.2f}", f"{stop_ps / 1000:.2f}", f"{value:.3f}",
                             f"{mean:.3f}"] + [counts.get(name, 0) for name in classes])

    # Summary
    whole = sum(bins)
    print(f"power_windows: {len(mapped)} of {len(nets)} extracted nets in the dump, "
          f"{100 * mapped_cap / total_cap:.1f}% of {total_cap:.1f} pF")
    print(f"power_windows: workload 0 to {end_ps / 1000:.2f} ns, {sum(toggles)} toggles, "
          f"{whole:.1f} pF switched, mean {whole * 0.5 * args.supply_v ** 2 / (end_ps * 1e-12) * 1e-9:.3f} mW of switching")
    for name, start_ps, stop_ps in spans:
        print(f"power_windows: {name} span {start_ps / 1000:.2f} to {stop_ps / 1000:.2f} ns")
    if samples:
        print(f"power_windows: samples from {samples[0] / 1000:.2f} to {samples[-1] / 1000:.2f} ns")
    print(f"power_windows: windows of {args.cycles} cycles ({window_ps / 1000:.2f} ns), starts every "
          f"{bin_ps / 1000:.2f} ns")
    for position, (value, start) in enumerate(top, 1):
        start_ps = start * bin_ps
        counts = event_counts(events, start_ps, start_ps + window_ps)
        listed = " ".join(f"{name}={counts[name]}" for name in classes if name in counts)
        print(f"rank {position:2d}  {start_ps / 1000:10.2f} to {(start_ps + window_ps) / 1000:10.2f} ns  "
              f"{value:8.3f} pF  {value * scale:7.3f} mW  {listed}")


if __name__ == "__main__":
    main()
