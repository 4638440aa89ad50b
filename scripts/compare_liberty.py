#!/usr/bin/env python3
"""Compares two timing views of the block arc by arc: for every pin's timing arc of the earlier view, the
largest change of any table value in the later one, at the table points (slew and load) that both views hold.
Arcs that one view lacks, or tables without a common point, fail the comparison, except new arcs of the later
view between pins named with --new-arc, which are listed; changes over the threshold are listed."""

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def numbers(text):
    return [float(value) for value in re.findall(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?', text)]


def read_templates(text):
    templates = {}
    for name, body in re.findall(r'lu_table_template\((\w+)\)\s*\{(.*?)\}', text, re.S):
        first = re.search(r'index_1\("([^"]*)"\)', body)
        second = re.search(r'index_2\("([^"]*)"\)', body)
        templates[name] = (numbers(first.group(1)) if first else [], numbers(second.group(1)) if second else [])
    return templates


def points(table):
    """The table's values by their (slew, load) point."""
    first, second, values = table["index_1"], table["index_2"], table["values"]
    if not first and not second:
        return {(): values[0]} if len(values) == 1 else None
    columns = second or [None]
    rows = first or [None]
    if len(values) != len(rows) * len(columns):
        return None
    return {(row, column): values[i * len(columns) + j] for i, row in enumerate(rows)
            for j, column in enumerate(columns)}


def read_arcs(path):
    text = open(path).read()
    templates = read_templates(text)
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
            match = re.match(r'(\w+)\((\w*)\)\s*\{', stripped)
            if match and match.group(1) in TABLES:
                table = match.group(1)
                first, second = templates.get(match.group(2), ([], []))
                arc["tables"][table] = {"index_1": first, "index_2": second, "values": []}
            elif table and stripped.startswith("index_1("):
                arc["tables"][table]["index_1"] = numbers(stripped[len("index_1"):])
            elif table and stripped.startswith("index_2("):
                arc["tables"][table]["index_2"] = numbers(stripped[len("index_2"):])
            elif table and ("values" in stripped or stripped.startswith('"')):
                arc["tables"][table]["values"] += numbers(stripped.replace("values", ""))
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
    parser.add_argument("--new-arc", action="append", default=[], metavar="PIN:RELATED",
                        help="an arc from RELATED to PIN that the later view may add")
    args = parser.parse_args()

    earlier = read_arcs(args.earlier)
    later = read_arcs(args.later)
    missing = sorted(set(earlier) - set(later))
    added = sorted(set(later) - set(earlier))
    changes = []
    for key in sorted(set(earlier) & set(later)):
        for table, values in earlier[key].items():
            other = later[key].get(table)
            before = points(values)
            after = points(other) if other is not None else None
            common = sorted(set(before) & set(after)) if before is not None and after is not None else []
            if not common:
                missing.append(key + (table,))
                continue
            change = max((after[point] - before[point] for point in common), key=abs)
            # the point nearest the constraints' own: 40 ps of slew and the 5 fF load of the outputs
            nominal = min(common, key=lambda point: sum(abs((value or 0) - aim) / aim
                                                        for value, aim in zip(point, (40.0, 5.0))))
            changes.append((abs(after[nominal] - before[nominal]), after[nominal] - before[nominal], key, table,
                            change))

    print(f"{len(earlier)} arcs in {args.earlier}, {len(later)} in {args.later}")
    largest = max(changes, key=lambda change: abs(change[4]), default=None)
    if largest:
        print(f"largest change at any common point {largest[4]:+.2f} ps, {largest[2][0]} from {largest[2][1]} "
              f"{largest[3]}")
    anywhere = {change[2] for change in changes if abs(change[4]) > args.threshold}
    print(f"{len(anywhere)} arcs change by more than {args.threshold} ps at some common point of their tables")
    over = sorted((change for change in changes if change[0] > args.threshold), key=lambda change: -change[0])
    by_arc = {}
    for size, change, key, table, _ in over:
        by_arc.setdefault(key, []).append((change, table))
    print(f"{len(by_arc)} arcs change by more than {args.threshold} ps at the point nearest 40 ps of slew and 5 fF")
    for key, tables in by_arc.items():
        pin, related, kind, when, index = key
        listed = ", ".join(f"{table} {change:+.1f}" for change, table in tables)
        print(f"  {pin} from {related} ({kind}{', ' + when if when else ''}): {listed}")
    for key in missing:
        print(f"FAIL  arc or table only in {args.earlier}: {key}")
    allowed = {tuple(pair.split(":", 1)) for pair in args.new_arc}
    expected = [key for key in added if key[:2] in allowed]
    added = [key for key in added if key[:2] not in allowed]
    for key in expected:
        print(f"NEW   arc only in {args.later}, named with --new-arc: {key}")
    for pair in sorted(allowed - {key[:2] for key in expected}):
        print(f"FAIL  no new arc from {pair[1]} to {pair[0]}, named with --new-arc, in {args.later}")
        added.append(pair)
    for key in added:
        if len(key) > 2:
            print(f"FAIL  arc only in {args.later}: {key}")
    return 1 if missing or added else 0


if __name__ == "__main__":
    sys.exit(main())
