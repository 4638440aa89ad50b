#!/usr/bin/env python3
"""Compares the size and the pins of two LEF views of the block: every pin's direction, use, layers and
rectangles. Supply pins may be compared by their strap centres alone (--supply-centres), for a grid whose
straps were widened in place."""

import argparse
import sys


def read_view(path):
    size = None
    pins = {}
    name = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = {"direction": None, "use": None, "shapes": []}
        elif name and words[0] == "DIRECTION":
            pins[name]["direction"] = words[1]
        elif name and words[0] == "USE":
            pins[name]["use"] = words[1]
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            pins[name]["shapes"].append((layer, *(round(float(v), 3) for v in words[1:5])))
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    if size is None or not pins:
        sys.exit(f"FAIL: no SIZE or no pins in {path}")
    return size, pins


def centres(shapes):
    return sorted((layer, round((x0 + x1) / 2, 3), round((y0 + y1) / 2, 3)) for layer, x0, y0, x1, y1 in shapes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("view")
    parser.add_argument("--supply-centres", action="store_true")
    args = parser.parse_args()
    size_a, pins_a = read_view(args.reference)
    size_b, pins_b = read_view(args.view)
    problems = []
    if size_a != size_b:
        problems.append(f"size {size_b[0]} x {size_b[1]} um against {size_a[0]} x {size_a[1]} um")
    for name in sorted(set(pins_a) | set(pins_b)):
        if name not in pins_b or name not in pins_a:
            problems.append(f"{name} only in {args.reference if name in pins_a else args.view}")
            continue
        a, b = pins_a[name], pins_b[name]
        if (a["direction"], a["use"]) != (b["direction"], b["use"]):
            problems.append(f"{name} is {b['direction']} {b['use']} against {a['direction']} {a['use']}")
        supply = a["use"] in ("POWER", "GROUND") and args.supply_centres
        if supply and centres(a["shapes"]) != centres(b["shapes"]):
            problems.append(f"{name} straps at other centres")
        elif not supply and sorted(a["shapes"]) != sorted(b["shapes"]):
            problems.append(f"{name} has other shapes")
    signal = sum(1 for pin in pins_a.values() if pin["use"] == "SIGNAL")
    print(f"reference {args.reference}: {size_a[0]} x {size_a[1]} um, {len(pins_a)} pins ({signal} signal)")
    print(f"view      {args.view}: {size_b[0]} x {size_b[1]} um, {len(pins_b)} pins")
    for problem in problems[:20]:
        print(f"FAIL  {problem}")
    if problems:
        print(f"FAIL: {len(problems)} differences")
        return 1
    note = ", supply straps compared by centre" if args.supply_centres else ""
    print(f"PASS: the same size and the same pins{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
