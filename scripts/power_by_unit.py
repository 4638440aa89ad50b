#!/usr/bin/env python3
"""Power of each unit of the block from sign-off's power instance table. Cells that carry an RTL path are
summed by it; flat cells of synthesis and repair are given the unit of the registers that their output cone
reaches first, from the connectivity of the routed DEF."""

import argparse
import collections
import csv
import json
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import block_units  # noqa: E402

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
GROUPS = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
          "leakage_power_mw", "power_mw")


def read_table(path):
    rows = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise SystemExit(f"error: {path} lacks the columns {', '.join(missing)}")
        for row in reader:
            try:
                rows[row["instance"]] = (row["cell"], *(float(row[c]) for c in COLUMNS[2:]))
            except ValueError as error:
                raise SystemExit(f"error: {path}, instance {row['instance']}: {error}")
    return rows


def name_kind(name):
    """Kind of a flat name: made by synthesis, or by a layout step (rebuffer, hold, remap, ...)."""
    if name.startswith("_") and name.endswith("_"):
        return "synthesis"
    return name.rstrip("0123456789_") or name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--instances", required=True, help="sign-off's power instance table (TSV)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same database")
    parser.add_argument("--limits", required=True, help="limits file with the memories' power.macro_mw")
    parser.add_argument("--clock-energy", help="TSV of clock_gate_energy.py: clock pin energy per flop master")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--out", help="TSV of the unit table")
    args = parser.parse_args()

    report = json.load(open(args.report))
    figures = report.get("figures", {})
    missing = [name for name in GROUPS + ("internal_power_mw", "switching_power_mw", "period_clk_ns",
                                          "period_pclk_ns") if name not in figures]
    if missing:
        raise SystemExit(f"error: {args.report} has no figures {', '.join(missing)}")
    table = read_table(args.instances)
    _, masters = block_units.platform_lef(args.platform)
    netlist = block_units.read_def(args.def_file, masters)

    # the table and the DEF must hold the same cells
    only_table = sorted(set(table) - set(netlist.instances))
    only_def = sorted(set(netlist.instances) - set(table))
    if only_table or only_def:
        raise SystemExit(f"error: {len(only_table)} instances of {args.instances} are not in {args.def_file} "
                         f"(such as {only_table[:3]}), {len(only_def)} the other way (such as {only_def[:3]})")
    changed = [name for name, row in table.items() if row[0] != netlist.instances[name]]
    if changed:
        raise SystemExit(f"error: {len(changed)} instances have another cell in the table than in the DEF, "
                         f"such as {changed[0]}")

    tree, sinks = block_units.clock_tree(netlist)
    attribution = block_units.Attribution(netlist, tree).settle()

    energy = {}
    if args.clock_energy:
        with open(args.clock_energy, newline="") as stream:
            reader = csv.DictReader(stream, delimiter="\t")
            if not {"master", "internal_held_fj"} <= set(reader.fieldnames or []):
                raise SystemExit(f"error: {args.clock_energy} lacks the columns master and internal_held_fj")
            energy = {row["master"]: float(row["internal_held_fj"]) for row in reader}
    frequency = {"clk": 1e9 / figures["period_clk_ns"], "pclk": 1e9 / figures["period_pclk_ns"]}

    # sums by unit
    rows = collections.OrderedDict((unit, collections.Counter()) for unit in block_units.UNITS)
    rows["unattributed"] = collections.Counter()
    physical = 0
    for name, (cell, internal, switching, leakage, total) in table.items():
        unit = attribution.unit[name]
        if attribution.how[name] == "physical":
            physical += 1
            continue
        row = rows[unit or "unattributed"]
        row["cells"] += 1
        row["internal"] += internal
        row["switching"] += switching
        row["leakage"] += leakage
        row["total"] += total
        if block_units.SEQUENTIAL.match(cell) and not cell.startswith("DLL"):
            row["registers"] += 1
            row["flop_internal"] += internal
            row["flop_total"] += total
            root, gated = sinks.get(name, (None, False))
            if gated:
                row["gated"] += 1
            elif energy:
                if cell not in energy:
                    raise SystemExit(f"error: no clock pin energy for {cell} in {args.clock_energy}")
                row["clock_pin"] += energy[cell] * 1e-15 * frequency[root]

    def mw(value):
        return f"{value * 1e3:8.3f}"

    print(f"power by unit at TT on the sustained workload, from {args.instances}")
    print(f"units of flat cells from the connectivity of {args.def_file}; register clocks traced from clk and pclk")
    header = f"{'unit':30} {'cells':>7} {'regs':>6} {'internal':>8} {'switch':>8} {'leakage':>8} {'total':>8} " \
             f"{'flop int':>8} {'flop tot':>8}"
    if energy:
        header += f" {'clk pin':>8} {'gated':>6}"
    print(header + "   (mW)")
    lines = []
    totals = collections.Counter()

    def line(label, row):
        text = f"{label:30} {row['cells']:7d} {row['registers']:6d} {mw(row['internal'])} {mw(row['switching'])} " \
               f"{mw(row['leakage'])} {mw(row['total'])} {mw(row['flop_internal'])} {mw(row['flop_total'])}"
        if energy:
            text += f" {mw(row['clock_pin'])} {row['gated']:6d}"
        print(text)
        lines.append([label] + [row[key] for key in ("cells", "registers")] +
                     [f"{row[key] * 1e3:.4f}" for key in ("internal", "switching", "leakage", "total",
                                                          "flop_internal", "flop_total", "clock_pin")] +
                     [row["gated"]])

    lanes = collections.Counter()
    for unit, row in rows.items():
        line(unit, row)
        totals.update(row)
        if unit.endswith("(own)"):
            lane = row + rows[unit.replace(" (own)", ".u_fma")]
            line(unit.replace(" (own)", ""), lane)
            lanes.update(lane)
    line("lane_slice[*].u_lane", lanes)
    line("sum of the table", totals)
    print(f"{physical} physical cells (fill, taps) carry no power and are left out")

    # how flat cells got their unit
    how = collections.Counter(attribution.how[name] for name in table)
    by_kind = collections.defaultdict(collections.Counter)
    for name in table:
        if attribution.how[name] not in ("name", "physical", "clock", "macro"):
            by_kind[name_kind(name)][attribution.how[name]] += 1
    print()
    print("unit of each cell")
    for key in ("name", "clock", "macro", "output cone", "input cone", "input cone, tie", "unattributed"):
        print(f"  {key:18} {how[key]:7d}")
    print(f"  by connectivity    {how['output cone'] + how['input cone'] + how['input cone, tie']:7d}")
    print("  flat cells by kind of name: " + ", ".join(
        f"{kind} {sum(counts.values())} ({counts['unattributed']} unattributed)"
        for kind, counts in sorted(by_kind.items(), key=lambda item: -sum(item[1].values()))))

    # sign-off's groups
    value = {name: figures[name] * 1e-3 for name in GROUPS + ("internal_power_mw", "switching_power_mw")}
    print()
    print(f"sign-off's groups from {args.report}")
    for name in GROUPS:
        print(f"  {name:24} {mw(value[name])}")
    print(f"  {'power_mw - macro_power_mw':24} {mw(value['power_mw'] - value['macro_power_mw'])}")

    table_sum = totals["total"]
    difference = value["power_mw"] - table_sum
    macro_rows = rows[block_units.MEMORIES]
    limits = tomllib.load(open(args.limits, "rb")).get("power", {}).get("macro_mw", {})
    macro_count = collections.Counter(netlist.instances[name] for name in table
                                      if attribution.how[name] == "macro")
    assumed = sum(count * limits.get(master, 0.0) for master, count in macro_count.items()) * 1e-3
    print()
    print(f"table sum {mw(table_sum)} mW against power_mw {mw(value['power_mw'])} mW: "
          f"{mw(difference)} mW more in sign-off's total")
    print(f"  internal + switching + leakage of {args.report}: "
          f"{mw(value['internal_power_mw'] + value['switching_power_mw'] + value['leakage_power_mw'])} mW")
    print(f"  memories in the table {mw(macro_rows['total'])} mW, macro_power_mw {mw(value['macro_power_mw'])} mW, "
          f"gap {mw(value['macro_power_mw'] - macro_rows['total'])} mW")
    print(f"  power.macro_mw of {args.limits}: " + ", ".join(
        f"{count} x {limits.get(master, 0.0)} mW ({master})" for master, count in sorted(macro_count.items())) +
          f" = {mw(assumed)} mW")
    if abs(difference - assumed) < 1e-6 and abs(value["macro_power_mw"] - macro_rows["total"] - assumed) < 1e-6:
        print("  the difference is the memories' assumed supply power, which sign-off adds to the macro group "
              "and the total but not to any instance")
    else:
        print("  the difference is not explained by the memories' assumed power")

    # sign-off's groups against the table's own split
    clock = rows[block_units.CLOCK_TREE]["total"]
    sequential = sum(row["flop_total"] for row in rows.values())
    latches = sum(table[name][4] for name in table if table[name][0].startswith("DLL"))
    rest = table_sum - clock - sequential - latches - macro_rows["total"]
    print()
    print("the table's split against sign-off's groups (mW)")
    print(f"  clock tree cells      {mw(clock)}  clock_power_mw         {mw(value['clock_power_mw'])}")
    print(f"  flops and latches     {mw(sequential + latches)}  sequential_power_mw    "
          f"{mw(value['sequential_power_mw'])}")
    print(f"  other logic           {mw(rest)}  combinational_power_mw {mw(value['combinational_power_mw'])}")
    print(f"  memories              {mw(macro_rows['total'])}  macro_power_mw         {mw(value['macro_power_mw'])}")

    if args.out:
        with open(args.out, "w", newline="") as stream:
            writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
            writer.writerow(["unit", "cells", "registers", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
                             "flop_internal_mw", "flop_total_mw", "clock_pin_mw", "gated_registers"])
            writer.writerows(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
