#!/usr/bin/env python3
"""Compares two timing views of the block arc by arc: for every pin's timing arc of the earlier view, the
largest change of any table value in the later one. Arcs that one view lacks fail the comparison; changes over
the threshold are listed."""

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def read_arcs(path):
    text = open(path).read()
    arcs = {}
    pin = None
    depth = 0
    arc = None
    table = None
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\)\s*\{', stripped)
        if match and arc is None:
            pin = match.group(1)
        if stripped.startswith("timing()"):
            arc = {"start": number, "related": None, "type": "combinational", "when": "", "tables": {}}
            arc_depth = depth
        elif arc is not None:
            match = re.match(r'related_pin\s*:\s*"([^"]+)"', stripped)
            if match:
                arc["related"] = match.group(1)
            match = re.match(r'timing_type\s*:\s*(\w+)', stripped)
            if match:
                arc["type"] = match.group(1)
            match = re.match(r'sdf_cond\s*:\s*"([^"]*)"', stripped)
            if match:
                arc["when"] = match.group(1)
            match = re.match(r'(\w+)\(\w*\)\s*\{', stripped)
            if match and match.group(1) in TABLES:
                table = match.group(1)
                arc["tables"][table] = []
            if table and "values" in stripped or (table and stripped.startswith('"')):
                arc["tables"][table] += [float(value) for value in re.findall(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?',
                                                                              stripped.replace("values", ""))]
            if table and stripped.startswith("}"):
                table = None
        depth += line.count("{") - line.count("}")
        if arc is not None and depth <= arc_depth and stripped.startswith("}"):
            if arc["related"] is None and arc["type"].endswith("clock_tree_path"):
                arc["related"] = pin
            if pin is None or arc["related"] is None:
                raise SystemExit(f"{path}:{arc['start']}: timing arc without a pin or related pin")
            key = (pin, arc["related"], arc["type"], arc["when"])
            index = sum(1 for existing in arcs if existing[:4] == key)
            arcs[key + (index,)] = arc["tables"]
            arc = None
    if not arcs:
        raise SystemExit(f"{path}: no timing arcs")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("earlier")
    parser.add_argument("later")
    parser.add_argument("--threshold", type=float, default=10.0, help="listed change, in the views' time unit (ps)")
    args = parser.parse_args()

    earlier = read_arcs(args.earlier)
    later = read_arcs(args.later)
    missing = sorted(set(earlier) - set(later))
    added = sorted(set(later) - set(earlier))
    changes = []
    for key in sorted(set(earlier) & set(later)):
        for table, values in earlier[key].items():
            other = later[key].get(table)
            if other is None or len(other) != len(values):
                missing.append(key + (table,))
                continue
            change = max((b - a for a, b in zip(values, other)), key=abs, default=0.0)
            changes.append((abs(change), change, key, table))

    print(f"{len(earlier)} arcs in {args.earlier}, {len(later)} in {args.later}")
    largest = max(changes, default=(0.0, 0.0, None, None))
    print(f"largest change {largest[1]:+.2f} ps, {largest[2][0] if largest[2] else '-'} from "
          f"{largest[2][1] if largest[2] else '-'} {largest[3] or ''}")
    over = sorted((change for change in changes if change[0] > args.threshold), key=lambda change: -change[0])
    by_arc = {}
    for size, change, key, table in over:
        by_arc.setdefault(key, []).append((change, table))
    print(f"{len(by_arc)} arcs change by more than {args.threshold} ps")
    for key, tables in by_arc.items():
        pin, related, kind, when, index = key
        listed = ", ".join(f"{table} {change:+.1f}" for change, table in tables)
        print(f"  {pin} from {related} ({kind}{', ' + when if when else ''}): {listed}")
    for key in missing:
        print(f"FAIL  arc or table only in {args.earlier}: {key}")
    for key in added:
        print(f"FAIL  arc only in {args.later}: {key}")
    return 1 if missing or added else 0


if __name__ == "__main__":
    sys.exit(main())
