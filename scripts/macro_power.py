#!/usr/bin/env python3
"""What sign-off's memories' part of the power (macro_power_mw) holds: the specification's supply figure for
each memory instance, which the limits file gives, plus what the power run charges to the memories' own
timing views (the internal energy of their clock pins, on every edge, their pins' switching and their
leakage). The two parts must add up to sign-off's figure within 0.01 mW, or the script fails."""

import argparse
import csv
import json
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    args = parser.parse_args()

    figures = json.load(open(args.report)).get("figures", {})
    if "macro_power_mw" not in figures or "power_mw" not in figures:
        sys.exit(f"error: {args.report} has no macro_power_mw or power_mw figure")
    per_macro = tomllib.load(open(args.limits, "rb")).get("power", {}).get("macro_mw", {})
    if not per_macro:
        sys.exit(f"error: {args.limits} gives no [power] macro_mw")

    counts = {cell: 0 for cell in per_macro}
    views = {cell: [0.0, 0.0, 0.0] for cell in per_macro}
    with open(args.instances, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["cell"] in per_macro:
                counts[row["cell"]] += 1
                for index, column in enumerate(("internal_w", "switching_w", "leakage_w")):
                    views[row["cell"]][index] += 1e3 * float(row[column])
    if not any(counts.values()):
        sys.exit(f"error: no memory instance of {', '.join(per_macro)} in {args.instances}")

    print("memory            count  specification  view internal  view switching  view leakage      total (mW)")
    total_spec = total_view = 0.0
    for cell in sorted(per_macro):
        spec = counts[cell] * per_macro[cell]
        internal, switching, leakage = views[cell]
        total_spec += spec
        total_view += internal + switching + leakage
        print(f"{cell:<17} {counts[cell]:>5}  {spec:>13.2f}  {internal:>13.2f}  {switching:>14.2f}  "
              f"{leakage:>12.2f}  {spec + internal + switching + leakage:>14.2f}")
    total = total_spec + total_view
    print(f"all memories: {total_spec:.2f} mW at the specification's figures plus {total_view:.2f} mW of the views' "
          f"own, {total:.2f} mW; sign-off's macro_power_mw {figures['macro_power_mw']:.2f} of "
          f"power_mw {figures['power_mw']:.2f}")
    if abs(total - figures["macro_power_mw"]) > 0.01:
        sys.exit(f"FAIL: the parts add up to {total:.2f} mW, not sign-off's {figures['macro_power_mw']:.2f} mW")


if __name__ == "__main__":
    main()
