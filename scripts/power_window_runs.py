#!/usr/bin/env python3
# ---------------------------------------------------------------
# power_window_runs.py  Sign-off copies for power windows
# ---------------------------------------------------------------

import argparse
import csv
import json
import os
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_rows(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


# ================================================================
# Copies of the level's configuration
# ================================================================
# The copy keeps every file of the level but its power table, which
# gains the window and the corner. Paths stay relative to the project.
def write_copy(config, folder, start_ns, end_ns, corner):
    text = open(config).read()
    match = re.search(r'"(signoff/[^"]+\.power\.toml)"', text)
    if not match:
        fail(f"{config} includes no power table")
    power_file = match.group(1)
    power = open(power_file).read()
    if power.count("[power]") != 1:
        fail(f"{power_file} holds no single [power] table")
    keys = f"[power]\nfrom_ns = {start_ns}\nto_ns   = {end_ns}\n"
    if corner:
        keys += f'corner  = "{corner}"\n'
    os.makedirs(folder, exist_ok=True)
    power_copy = os.path.join(folder, os.path.basename(power_file))
    with open(power_copy, "w") as handle:
        handle.write(f"# Written by scripts/power_window_runs.py from {power_file}\n")
        handle.write(power.replace("[power]\n", keys, 1))
    config_copy = os.path.join(folder, os.path.basename(config))
    with open(config_copy, "w") as handle:
        handle.write(f"# Written by scripts/power_window_runs.py from {config}\n")
        handle.write(text.replace(f'"{power_file}"', f'"{power_copy}"', 1))
    return config_copy


def configs(args):
    spans = read_rows(args.spans)
    ranking = read_rows(args.ranking)
    if len(ranking) < max(args.top, args.fast_top):
        fail(f"{args.ranking} holds {len(ranking)} windows, fewer than {max(args.top, args.fast_top)}")
    runs = []
    for span in spans:
        runs.append((span["name"], "", span["from_ns"], span["to_ns"]))
        if span["name"] in args.fast_spans:
            runs.append((span["name"], args.fast_corner, span["from_ns"], span["to_ns"]))
    for row in ranking[:args.top]:
        runs.append((f"rank{int(row['rank']):02d}", "", row["from_ns"], row["to_ns"]))
    for row in ranking[:args.fast_top]:
        runs.append((f"rank{int(row['rank']):02d}", args.fast_corner, row["from_ns"], row["to_ns"]))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "runs.txt"), "w") as handle:
        for name, corner, start_ns, end_ns in runs:
            label = f"{name}_{'fast' if corner else 'typ'}"
            config = write_copy(args.config, os.path.join(args.out, label), start_ns, end_ns, corner)
            handle.write(f"{label} {config} {start_ns} {end_ns} {corner or 'typical'}\n")
    print(f"power_window_runs: {len(runs)} copies of {args.config} in {args.out}")


# ================================================================
# Table of the runs
# ================================================================
# A run counts only where the power and IR checks passed; anything else
# fails the table, since a window without its figure is no result.
def figure(report, name):
    value = report.get("figures", {}).get(name)
    if value is None:
        return None
    return value["value"] if isinstance(value, dict) else value


def table(args):
    path = os.path.join(args.out, "runs.txt")
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    rows = []
    status = 0
    for line in open(path):
        label, _config, start_ns, end_ns, corner = line.split()
        report_path = os.path.join(args.out, label, "signoff", "report.json")
        if not os.path.isfile(report_path):
            print(f"FAIL {label}: no report {report_path}")
            status = 1
            continue
        report = json.load(open(report_path))
        checks = report.get("checks", {})
        broken = [name for name in ("power", "ir") if checks.get(name, {}).get("status") != "pass"]
        if broken:
            print(f"FAIL {label}: {', '.join(broken)} did not pass")
            status = 1
            continue
        drops = {}
        for item in checks["ir"]["items"]:
            match = re.match(r"drop/(\S+)", item["name"])
            value = re.search(r"([0-9.]+) mV", item["text"])
            if match and value:
                drops[match.group(1)] = float(value.group(1))
        if set(drops) != {"VDD", "VSS"}:
            print(f"FAIL {label}: IR items name {sorted(drops)}, not VDD and VSS")
            status = 1
            continue
        power = figure(report, "power_mw")
        corner_text = [item["text"] for item in checks["power"]["items"] if item["name"] == "total"]
        match = re.search(r"corner (\S+)", corner_text[0]) if corner_text else None
        if power is None or not match:
            print(f"FAIL {label}: no power figure or corner")
            status = 1
            continue
        volts = args.volts.get(match.group(1))
        if volts is None:
            print(f"FAIL {label}: no supply voltage for corner {match.group(1)}")
            status = 1
            continue
        rows.append({
            "run": label, "from_ns": start_ns, "to_ns": end_ns, "corner": match.group(1),
            "power_mw": f"{power:.3f}",
            "clock_mw": f"{figure(report, 'clock_power_mw'):.3f}",
            "sequential_mw": f"{figure(report, 'sequential_power_mw'):.3f}",
            "combinational_mw": f"{figure(report, 'combinational_power_mw'):.3f}",
            "macro_mw": f"{figure(report, 'macro_power_mw'):.3f}",
            "current_ma": f"{power / volts:.2f}",
            "vdd_drop_mv": f"{drops['VDD']:.3f}", "vss_drop_mv": f"{drops['VSS']:.3f}",
            "vdd_drop_pct": f"{100 * drops['VDD'] / 1000 / volts:.4f}",
            "vss_drop_pct": f"{100 * drops['VSS'] / 1000 / volts:.4f}",
        })
    if rows:
        with open(os.path.join(args.out, "table.csv"), "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)
        for row in rows:
            print(f"{row['run']:16s} {row['from_ns']:>10s} {row['to_ns']:>10s}  {row['corner']:16s} "
                  f"{row['power_mw']:>8s} mW  {row['current_ma']:>6s} mA  VDD {row['vdd_drop_mv']} mV  "
                  f"VSS {row['vss_drop_mv']} mV")
    sys.exit(status)


def main():
    parser = argparse.ArgumentParser(description="Power window copies of a sign-off configuration.")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("configs")
    write.add_argument("--config", required=True)
    write.add_argument("--spans", required=True)
    write.add_argument("--ranking", required=True)
    write.add_argument("--top", type=int, default=5)
    write.add_argument("--fast-top", type=int, default=5)
    write.add_argument("--fast-spans", nargs="*", default=["streaming"])
    write.add_argument("--fast-corner", default="fast_1p32V_m40C")
    write.add_argument("--out", required=True)
    collect = commands.add_parser("table")
    collect.add_argument("--out", required=True)
    args = parser.parse_args()
    args.volts = {"typ_1p20V_25C": 1.2, "fast_1p32V_m40C": 1.32, "slow_1p08V_125C": 1.08}
    configs(args) if args.command == "configs" else table(args)


if __name__ == "__main__":
    main()
