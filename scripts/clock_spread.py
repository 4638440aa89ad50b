#!/usr/bin/env python3
"""Where the clock's skew lies: the register arrivals of one corner (the table that the clock report writes)
summed by leaf driver and by clock gate, with the leaves that must be delayed for a given skew target."""

import argparse
import collections
import csv
import statistics
import sys

COLUMNS = ("pin", "arrival_ps", "gate", "leaf")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="clock_CORNER.tsv of the clock report")
    parser.add_argument("--target", type=float, default=30.0, help="skew target in ps")
    args = parser.parse_args()

    rows = []
    with open(args.table, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            sys.exit(f"error: {args.table} lacks the columns {', '.join(missing)}")
        for line, row in enumerate(reader, start=2):
            try:
                rows.append((row["pin"], float(row["arrival_ps"]), row["gate"], row["leaf"]))
            except (TypeError, ValueError):
                sys.exit(f"error: {args.table}:{line}: unreadable row")
    if not rows:
        sys.exit(f"error: no register in {args.table}")

    latest = max(arrival for _, arrival, _, _ in rows)
    earliest = min(arrival for _, arrival, _, _ in rows)
    floor = latest - args.target
    leaves = collections.defaultdict(list)
    gates = collections.defaultdict(list)
    for _, arrival, gate, leaf in rows:
        leaves[leaf].append(arrival)
        gates[gate or "(ungated)"].append((leaf, arrival))

    print(f"{len(rows)} registers on {len(leaves)} leaves, {earliest:.1f} to {latest:.1f} ps, "
          f"skew {latest - earliest:.1f} ps")
    widest = max(leaves.items(), key=lambda item: max(item[1]) - min(item[1]))
    print(f"widest leaf: {widest[0]}, {len(widest[1])} registers over {max(widest[1]) - min(widest[1]):.1f} ps")
    early = {leaf: arrivals for leaf, arrivals in leaves.items() if min(arrivals) < floor}
    print(f"for a skew of {args.target:.1f} ps below the latest register, {len(early)} leaves with "
          f"{sum(len(a) for a in early.values())} registers start before {floor:.1f} ps, "
          f"by up to {floor - earliest:.1f} ps")

    print("\ngates whose own leaves spread most (leaves, registers, earliest and latest leaf mean, ps)")
    spread = []
    for gate, members in gates.items():
        by_leaf = collections.defaultdict(list)
        for leaf, arrival in members:
            by_leaf[leaf].append(arrival)
        means = [statistics.mean(a) for a in by_leaf.values()]
        spread.append((max(means) - min(means), gate, len(by_leaf), len(members), min(means), max(means)))
    for width, gate, count, registers, low, high in sorted(spread, reverse=True)[:8]:
        print(f"  {gate:<66} {count:4d} {registers:5d}  {low:6.1f} {high:6.1f}  {width:5.1f}")


if __name__ == "__main__":
    main()
