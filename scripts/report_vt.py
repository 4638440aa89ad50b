#!/usr/bin/env python3
"""Threshold-voltage mix of a placed DEF by cell count.

Every placed standard cell with a logic function counts. Tap, fill and decap cells (LEF classes
CORE WELLTAP and CORE SPACER) and macros (CLASS BLOCK) are left out. Exits 1 when the SLVT share is
over its limit, the RVT share under its floor, or any component or LEF macro cannot be read.
"""

import argparse
import os
import collections
import pathlib
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\w+|\+\s+UNPLACED")


def lef_classes(folder):
    classes = {}
    for path in sorted(pathlib.Path(folder).glob("*.lef")):
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                macro = words[1]
            elif words[:1] == ["CLASS"] and macro is not None:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == macro:
                macro = None
    return classes


def components(path):
    text = pathlib.Path(path).read_text()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no COMPONENTS section")
    declared = int(match.group(1))
    statements = [part.strip() for part in match.group(2).split(";")]
    statements = [part for part in statements if part]
    if len(statements) != declared:
        raise ValueError(f"{path}: {declared} components declared, {len(statements)} found")
    return statements


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"),
                        help="folder with the cell and macro LEFs")
    parser.add_argument("--slvt-max", type=float, default=25.0, help="percent")
    parser.add_argument("--rvt-min", type=float, default=35.0, help="percent")
    args = parser.parse_args()

    classes = lef_classes(args.lef_dir)
    counts = collections.Counter()
    skipped = collections.Counter()
    errors = []
    try:
        statements = components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"error: {error}")
        return 1
    for statement in statements:
        match = COMPONENT.match(statement)
        placement = PLACEMENT.search(statement) if match else None
        if not match or not placement:
            errors.append(f"unparsed component: {statement[:100]}")
            continue
        name, master = match.group(1), match.group(2)
        kind = classes.get(master)
        if kind is None:
            errors.append(f"{name}: master {master} is in no LEF")
            continue
        if kind == "BLOCK" or kind.startswith(("CORE WELLTAP", "CORE SPACER")):
            skipped[kind] += 1
            continue
        if placement.group(0).endswith("UNPLACED"):
            errors.append(f"{name}: not placed")
            continue
        flavour = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
        if not flavour:
            errors.append(f"{name}: no threshold voltage in the name {master}")
            continue
        counts[FLAVOURS[flavour.group(1)]] += 1

    total = sum(counts.values())
    print(f"{args.def_file}: {total} logic cells; left out: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(skipped.items())))
    print(f"{'Vt':6} {'cells':>8} {'share':>7}")
    for flavour in FLAVOURS.values():
        share = 100.0 * counts[flavour] / total if total else 0.0
        print(f"{flavour:6} {counts[flavour]:8d} {share:6.1f}%")
    for error in errors[:20]:
        print(f"error: {error}")
    if len(errors) > 20:
        print(f"error: {len(errors) - 20} more")

    slvt = 100.0 * counts["SLVT"] / total if total else 0.0
    rvt = 100.0 * counts["RVT"] / total if total else 0.0
    missed = []
    if total == 0:
        missed.append("no logic cells")
    if slvt > args.slvt_max:
        missed.append(f"SLVT {slvt:.1f}% over {args.slvt_max:g}%")
    if rvt < args.rvt_min:
        missed.append(f"RVT {rvt:.1f}% under {args.rvt_min:g}%")
    if missed or errors:
        print("FAIL: " + "; ".join(missed + ([f"{len(errors)} unread components"] if errors else [])))
        return 1
    print(f"PASS: SLVT {slvt:.1f}% (at most {args.slvt_max:g}%), RVT {rvt:.1f}% (at least {args.rvt_min:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
