#!/usr/bin/env python3
"""Plants one deliberate fault in a built file, in place, for the sign-off's planted-fault check."""

import argparse
import re
import sys


def tie_scan_enable(path):
    # the first scan flop captures its D input during shift
    text = open(path).read()
    flop = re.search(r"SDFHx\d_ASAP7_75t_\w+\s+\S+\s*\((.*?)\);", text, re.S)
    if not flop:
        sys.exit(f"no scan flop in {path}")
    pins = flop.group(1)
    tied = re.sub(r"\.SE\(\s*[^()]*?\s*\)", ".SE(1'b0)", pins, count=1)
    if tied == pins:
        sys.exit(f"no SE pin on the first scan flop in {path}")
    text = text[:flop.start(1)] + tied + text[flop.end(1):]
    open(path, "w").write(text)


def outline(path, width, height):
    # the die of an earlier floorplan, 4.40:1
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    new = f"DIEAREA ( 0 0 ) ( {round(width * units)} {round(height * units)} ) ;"
    text, count = re.subn(r"DIEAREA \( 0 0 \) \( \d+ \d+ \) ;", new, text, count=1)
    if count != 1:
        sys.exit(f"no DIEAREA in {path}")
    open(path, "w").write(text)


def slvt(path):
    # every RVT cell becomes its SLVT twin
    text = open(path).read()
    text, count = re.subn(r"(\S+_ASAP7_75t_)R\b", r"\1SL", text)
    if count == 0:
        sys.exit(f"no RVT cell in {path}")
    open(path, "w").write(text)


def decaps(path, count=614):
    # 614 DECAPx10 cells (0.32 um2 each) join the scan netlist, which takes the start from 61.7% to 62.1%
    text = open(path).read()
    head = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    if not head:
        sys.exit(f"no COMPONENTS section in {path}")
    cells = "".join(f"    - planted_decap_{index} DECAPx10_ASAP7_75t_R ;\n" for index in range(count))
    text = (text[:head.start()] + f"COMPONENTS {int(head.group(1)) + count} ;\n" + cells
            + text[head.end() + 1:])
    open(path, "w").write(text)


def router_violation(path):
    # one short that the router left
    with open(path, "a") as report:
        report.write("violation type: Short\n\tsrcs: net:clk net:VSS\n"
                     "\tbbox = (10.0000, 10.0000) - (10.0200, 10.0200) on Layer M3\n")


def pin_move(path):
    # the first pin moves 2.16 um along its edge
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = re.search(r"^PINS \d+ ;", text, re.M)
    placed = re.compile(r"\+ PLACED \( (-?\d+) (-?\d+) \)").search(text, pins.end()) if pins else None
    if not placed:
        sys.exit(f"no placed pin in {path}")
    x, y = int(placed.group(1)), int(placed.group(2))
    die = [int(v) for v in re.search(r"DIEAREA \( \S+ \S+ \) \( (\d+) (\d+) \)", text).groups()]
    step = round(2.16 * units)
    if x in (0, die[0]) or x < step or x > die[0] - step:
        y += step if y + step < die[1] else -step
    else:
        x += step if x + step < die[0] else -step
    text = text[:placed.start()] + f"+ PLACED ( {x} {y} )" + text[placed.end():]
    open(path, "w").write(text)


def lef_pin_move(path):
    # the first signal pin's shape moves 2.16 um along the west edge
    text = open(path).read()
    pin = re.search(r"PIN \S+\s+DIRECTION \S+ ;\s+USE SIGNAL ;.*?RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text, re.S)
    if not pin:
        sys.exit(f"no signal pin in {path}")
    x0, y0, x1, y1 = (float(v) for v in pin.groups())
    moved = f"RECT  {x0:g} {y0 + 2.16:.3f} {x1:g} {y1 + 2.16:.3f} ;"
    start = text.rfind("RECT", pin.start(), pin.end())
    text = text[:start] + moved + text[pin.end():]
    open(path, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["scan-enable", "outline", "slvt", "router-violation", "pin-move", "lef-pin-move", "decaps"])
    parser.add_argument("file")
    args = parser.parse_args()
    if args.fault == "scan-enable":
        tie_scan_enable(args.file)
    elif args.fault == "outline":
        outline(args.file, 465.858, 105.840)
    elif args.fault == "slvt":
        slvt(args.file)
    elif args.fault == "pin-move":
        pin_move(args.file)
    elif args.fault == "lef-pin-move":
        lef_pin_move(args.file)
    elif args.fault == "decaps":
        decaps(args.file)
    else:
        router_violation(args.file)
    print(f"planted {args.fault} in {args.file}")


if __name__ == "__main__":
    main()
