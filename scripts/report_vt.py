#!/usr/bin/env python3
"""Threshold-voltage mix of a placed DEF by cell count, with the cells' leakage by Vt.

Every placed standard cell with a logic function counts. Tap, fill and decap cells (LEF classes
CORE WELLTAP and CORE SPACER) and macros (CLASS BLOCK) are left out. The leakage of a cell is the
state-independent leakage_power of its supply pin in the NLDM Liberty of each corner, summed over the
cells of each Vt; it is the cells' own figure, without the memories and independent of activity.
Exits 1 when the SLVT share is over its limit, the RVT share under its floor, or any component, LEF
macro or cell's leakage cannot be read.
"""

import argparse
import gzip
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


def liberty_leakage(path):
    """State-independent leakage in pW of each cell's VDD pin, from one Liberty file."""
    opener = gzip.open if path.suffix == ".gz" else open
    leakage = {}
    cell = None
    group = None
    with opener(path, "rt") as lines:
        for line in lines:
            text = line.strip()
            if group is not None:
                if text.startswith("value"):
                    group["value"] = float(text.split(":")[1].strip(" ;\""))
                elif text.startswith("when"):
                    group["when"] = True
                elif text.startswith("related_pg_pin"):
                    group["pin"] = text.split(":")[1].strip(" ;\"")
                elif text.startswith("}"):
                    if not group.get("when") and group.get("pin") == "VDD" and "value" in group:
                        leakage[cell] = group["value"]
                    group = None
            elif text.startswith("leakage_power") and text.rstrip().endswith("{"):
                group = {}
            elif text.startswith("cell ("):
                cell = text.split("(")[1].split(")")[0].strip(" \"")
    return leakage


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
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"),
                        help="folder with the cells' NLDM Liberty of each corner")
    parser.add_argument("--slvt-max", type=float, default=25.0, help="percent")
    parser.add_argument("--rvt-min", type=float, default=35.0, help="percent")
    args = parser.parse_args()

    classes = lef_classes(args.lef_dir)
    counts = collections.Counter()
    masters = collections.Counter()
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
        masters[master] += 1

    corners = ("SS", "TT", "FF")
    leakage = {corner: collections.Counter() for corner in corners}
    for corner in corners:
        figures = {}
        for flavour in ("R", "L", "SL"):
            for path in sorted(pathlib.Path(args.lib_dir).glob(f"asap7sc7p5t_*_{flavour}VT_{corner}_nldm_*.lib*")):
                if "FAKE" not in path.name:
                    figures.update(liberty_leakage(path))
        for master, count in masters.items():
            if master not in figures:
                errors.append(f"{master}: no leakage at {corner} in {args.lib_dir}")
                continue
            flavour = FLAVOURS[re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master).group(1)]
            leakage[corner][flavour] += count * figures[master] * 1e-6

    total = sum(counts.values())
    print(f"{args.def_file}: {total} logic cells; left out: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(skipped.items())))
    print("leakage of the cells' Liberty at each corner in uW, the memories left out")
    print(f"{'Vt':6} {'cells':>8} {'share':>7}" + "".join(f" {'leak ' + corner:>9}" for corner in corners))
    for flavour in FLAVOURS.values():
        share = 100.0 * counts[flavour] / total if total else 0.0
        print(f"{flavour:6} {counts[flavour]:8d} {share:6.1f}%"
              + "".join(f" {leakage[corner][flavour]:9.1f}" for corner in corners))
    print(f"{'all':6} {total:8d} {100.0 if total else 0.0:6.1f}%"
          + "".join(f" {sum(leakage[corner].values()):9.1f}" for corner in corners))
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
