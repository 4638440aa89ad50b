#!/usr/bin/env python3
"""Cells and area of each unit of the block, from a netlist synthesized with its modules kept as groups."""

import argparse
import collections
import glob
import os
import re
import sys

# units of the size plan, by the module that each top-level instance has
UNITS = [
    ("Lanes with mvi_fma3", ("mvi_lane",)),
    ("Scoreboard", ("mvi_scoreboard",)),
    ("Quad input and quad table", ("mvi_quad_in",)),
    ("Issue", ("mvi_issue",)),
    ("Bank arbiters and crossbar", ("mvi_bank_arbiter", "mvi_crossbar")),
    ("Plane input and plane store registers", ("mvi_plane_in", "mvi_plane_store")),
    ("APB bridge, registers, synchronizers", ("mvi_apb_bridge", "mvi_regs", "mvi_sync", "mvi_reset_sync",
                                             "mvi_clock_gate")),
]
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def read_areas(lef_dir):
    areas = {}
    for path in glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")):
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                areas[name] = float(words[1]) * float(words[3])
    return areas


def read_modules(path):
    """Instances of each module: (master, name) pairs."""
    modules = {}
    text = open(path).read()
    for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule", text, re.S | re.M):
        body = match.group(0)
        instances = re.findall(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*\.", body, re.M)
        modules[match.group(1)] = [(master, name) for master, name in instances if master != "module"]
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="mvi")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    args = parser.parse_args()

    areas = read_areas(args.lef_dir)
    modules = read_modules(args.netlist)
    if args.top not in modules or not areas:
        print(f"error: no module {args.top} in {args.netlist}, or no cell LEF in {args.lef_dir}")
        return 1

    totals = {}

    def count(module):
        if module in totals:
            return totals[module]
        cells = registers = 0
        area = 0.0
        for master, _ in modules[module]:
            if master in modules:
                sub = count(master)
                cells += sub[0]
                registers += sub[1]
                area += sub[2]
            elif master in areas:
                cells += 1
                registers += bool(REGISTER.match(master))
                area += areas[master]
            elif not master.startswith("fakeram"):
                raise SystemExit(f"error: {master} is neither a module nor a cell")
        totals[module] = (cells, registers, area)
        return totals[module]

    rows = collections.OrderedDict((label, [0, 0, 0.0]) for label, _ in UNITS)
    rows["Top-level glue"] = [0, 0, 0.0]
    for master, name in modules[args.top]:
        base = master.split("$")[0]
        label = next((label for label, kinds in UNITS if base in kinds), None)
        if master in modules:
            figures = count(master)
        elif master in areas:
            figures = (1, int(bool(REGISTER.match(master))), areas[master])
        else:
            continue
        row = rows[label or "Top-level glue"]
        for k in range(3):
            row[k] += figures[k]

    total = count(args.top)
    print(f"{'unit':42} {'cells':>8} {'registers':>10} {'area um2':>10}")
    for label, (cells, registers, area) in rows.items():
        print(f"{label:42} {cells:8d} {registers:10d} {area:10.1f}")
    print(f"{'total':42} {total[0]:8d} {total[1]:10d} {total[2]:10.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
