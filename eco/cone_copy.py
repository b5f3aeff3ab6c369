#!/usr/bin/env python3
# ---------------------------------------------------------------
# cone_copy.py  Fan-in cones of changed endpoints as edits
# ---------------------------------------------------------------
"""Write the fan-in cones of the changed endpoints as database edits.

The cones are taken from the new netlist and stop at register and
macro outputs, input ports and tie cells. The edits are Tcl calls of
the procedures in eco/cone.tcl, which resolve the boundary signals in
the routed database by instance and pin name.

usage: cone_copy.py NETLIST ENDPOINTS EDITS REPORT LIBERTY...
"""

import re
import sys
from collections import Counter, deque

# Buffers carry no function; the layout's own repair sizes the nets.
PASS_THROUGH = re.compile(r"sg13g2_buf_\d+$")
TIE_CELLS = {"sg13g2_tielo": "0", "sg13g2_tiehi": "1"}


# ================================================================
# Liberty
# ================================================================
def read_liberty(paths):
    """Pin directions and sequential cells by cell name."""
    directions = {}
    sequential = set()
    group = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")]+)"?\s*\)')
    for path in paths:
        cell = pin = None
        with open(path) as lib:
            for line in lib:
                found = group.match(line)
                if found:
                    kind, name = found.groups()
                    if kind == "cell":
                        cell, pin = name, None
                        directions.setdefault(cell, {})
                    else:
                        pin = name
                    continue
                if cell is None:
                    continue
                stripped = line.strip()
                if stripped.startswith("direction") and pin is not None:
                    value = stripped.split(":", 1)[1].strip(' ";')
                    directions[cell].setdefault(pin, value)
                elif re.match(r"(ff|latch|ff_bank|latch_bank)\s*\(", stripped) or \
                        stripped.startswith("clock_gating_integrated_cell"):
                    sequential.add(cell)
    return directions, sequential


# ================================================================
# Netlist
# ================================================================
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|\[\d+(?::\d+)?\]|[(){},.;]")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """Ports with widths and directions, and cells with their pins.

    A bus connection is split into bits, the first element being the
    highest bit, as Verilog orders a concatenation.
    """
    with open(path) as netlist:
        tokens = list(tokens_of(netlist.read()))
    ports = {}
    cells = {}
    index = 0
    count = len(tokens)
    while index < count:
        word = tokens[index]
        if word in ("input", "output", "inout"):
            index += 1
            low = high = None
            if tokens[index].startswith("["):
                bounds = tokens[index][1:-1].split(":")
                high, low = int(bounds[0]), int(bounds[-1])
                index += 1
            while tokens[index] != ";":
                if tokens[index] != ",":
                    name = tokens[index]
                    if high is None:
                        ports[name] = word
                    else:
                        for bit in range(min(low, high), max(low, high) + 1):
                            ports[f"{name}[{bit}]"] = word
                index += 1
        elif word in ("wire", "module"):
            while tokens[index] != ";":
                index += 1
        elif word == "endmodule":
            pass
        elif index + 2 < count and tokens[index + 2] == "(":
            master, name = word, tokens[index + 1]
            index += 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    index += 3
                    bits = []
                    while tokens[index] != ")":
                        if tokens[index] not in "{},":
                            bits.append(tokens[index])
                        index += 1
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for position, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
                index += 1
            cells[name] = (master, pins)
        index += 1
    return ports, cells


# ================================================================
# Cones
# ================================================================
def pin_direction(directions, master, pin):
    cell = directions.get(master)
    if cell is None:
        raise SystemExit(f"cone_copy: no Liberty for {master}")
    if pin in cell:
        return cell[pin]
    base = pin.split("[")[0]
    if base in cell:
        return cell[base]
    raise SystemExit(f"cone_copy: no pin {pin} on {master}")


def main(argv):
    if len(argv) < 6:
        raise SystemExit(__doc__)
    netlist_path, endpoints_path, edits_path, report_path = argv[1:5]
    directions, sequential = read_liberty(argv[5:])
    ports, cells = read_netlist(netlist_path)

    endpoints = []
    with open(endpoints_path) as listing:
        for line in listing:
            line = line.split("#", 1)[0].strip()
            if line:
                instance, pin = line.split()
                endpoints.append((instance, pin))
    if not endpoints:
        raise SystemExit("cone_copy: the endpoint list is empty")

    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin_direction(directions, master, pin) == "output":
                if net in drivers:
                    raise SystemExit(f"cone_copy: {net} has two drivers")
                drivers[net] = (name, pin)

    # Each signal of the cone is one of: port, pin (a register or macro
    # output), const, or cell (a copied gate driving it).
    signals = {}
    copied = []
    boundary = Counter()
    queue = deque()

    def signal_of(net):
        while True:
            if net in signals:
                return signals[net]
            if net in ports and ports[net] == "input":
                signals[net] = ("port", net)
                boundary["input port"] += 1
                return signals[net]
            if net not in drivers:
                raise SystemExit(f"cone_copy: {net} has no driver in the new netlist")
            instance, pin = drivers[net]
            master, pins = cells[instance]
            if master in TIE_CELLS:
                signals[net] = ("const", TIE_CELLS[master])
                return signals[net]
            if master in sequential or master not in directions or \
                    not master.startswith("sg13g2_"):
                signals[net] = ("pin", instance, pin)
                boundary["register or macro output"] += 1
                return signals[net]
            if PASS_THROUGH.match(master):
                net = pins["A"]
                continue
            signals[net] = ("cell", instance)
            copied.append(instance)
            queue.append(instance)
            return signals[net]

    outputs = {}
    for instance, pin in endpoints:
        if instance not in cells:
            raise SystemExit(f"cone_copy: endpoint {instance} is not in the new netlist")
        master, pins = cells[instance]
        if pin not in pins:
            raise SystemExit(f"cone_copy: endpoint {instance}/{pin} is unconnected")
        outputs[(instance, pin)] = pins[pin]
        signal_of(pins[pin])
    while queue:
        master, pins = cells[queue.popleft()]
        for pin, net in pins.items():
            if pin_direction(directions, master, pin) == "input":
                signal_of(net)

    # Edits
    names = {}
    nets = {}

    def net_word(net):
        kind = signals[net]
        if kind[0] == "cell":
            return "{" + nets[net] + "}"
        if kind[0] == "port":
            return "[port_net {" + kind[1] + "}]"
        if kind[0] == "pin":
            return "[pin_net {" + kind[1] + "} " + kind[2] + "]"
        return "[tie_net " + kind[1] + "]"

    for number, instance in enumerate(copied):
        names[instance] = f"eco_{number}"
    number = 0
    for net, kind in signals.items():
        if kind[0] == "cell":
            nets[net] = f"eco_net_{number}"
            number += 1

    lines = [
        "# Cone cells and nets from the new netlist",
        f"# netlist {netlist_path}",
        "",
    ]
    for net, kind in signals.items():
        if kind[0] == "cell":
            lines.append(f"cone_net {nets[net]} {{{net}}}")
    lines.append("")
    for instance in copied:
        master, pins = cells[instance]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin_direction(directions, master, pin) == "output":
                if net in signals:
                    connections.append(f"{pin} {net_word(net)}")
            else:
                connections.append(f"{pin} {net_word(resolve(net, drivers, cells))}")
        lines.append(f"cone_cell {names[instance]} {master} {{{instance}}} [list {' '.join(connections)}]")
    lines.append("")
    for (instance, pin), net in outputs.items():
        lines.append(f"cone_endpoint {{{instance}}} {pin} {net_word(resolve(net, drivers, cells))}")
    with open(edits_path, "w") as edits:
        edits.write("\n".join(lines) + "\n")

    # Report
    mix = Counter(cells[instance][0] for instance in copied)
    constants = sorted({kind[1] for kind in signals.values() if kind[0] == "const"})
    report = [
        f"endpoints        {len(endpoints)}",
        f"cells copied     {len(copied)}",
        f"nets created     {len(nets)}",
        f"boundary signals {sum(boundary.values())}",
    ]
    for kind, amount in sorted(boundary.items()):
        report.append(f"  {kind:<26} {amount}")
    report.append(f"constants        {' '.join(constants) if constants else 'none'}")
    report.append("")
    report.append("cell mix")
    for master, amount in sorted(mix.items()):
        report.append(f"  {master:<22} {amount}")
    report.append("")
    report.append("boundary")
    for net, kind in sorted(signals.items()):
        if kind[0] == "port":
            report.append(f"  port {kind[1]}")
        elif kind[0] == "pin":
            report.append(f"  pin  {kind[1]}/{kind[2]}")
    with open(report_path, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report[:4]))


def resolve(net, drivers, cells):
    """Net seen through buffers, as the cone's signals are keyed."""
    while net in drivers:
        instance, _ = drivers[net]
        master, pins = cells[instance]
        if not PASS_THROUGH.match(master):
            break
        net = pins["A"]
    return net


if __name__ == "__main__":
    main(sys.argv)
