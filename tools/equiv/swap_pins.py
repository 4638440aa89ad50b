#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser(description="copy a netlist with the nets of two input pins of one cell exchanged")
parser.add_argument("--cell", default="AO21x1_ASAP7_75t_R")
parser.add_argument("--pins", nargs=2, default=["A1", "B"])
parser.add_argument("netlist")
parser.add_argument("out")
args = parser.parse_args()

text = open(args.netlist).read()
instance = re.search(r"^\s*%s\s+(\S+)\s*\((.*?)\);" % re.escape(args.cell), text, re.M | re.S)
if not instance:
    raise SystemExit("no instance of %s" % args.cell)

body = instance.group(2)
first, second = (re.search(r"\.%s\(([^)]*)\)" % pin, body) for pin in args.pins)
if not first or not second or first.group(1) == second.group(1):
    raise SystemExit("pins %s of %s cannot be swapped" % (" ".join(args.pins), instance.group(1)))

swapped = body.replace(first.group(0), ".%s(\0)" % args.pins[0]).replace(second.group(0), ".%s(%s)" % (args.pins[1], first.group(1)))
swapped = swapped.replace("\0", second.group(1))
open(args.out, "w").write(text[:instance.start(2)] + swapped + text[instance.end(2):])
print("%s %s: .%s(%s) and .%s(%s) swapped" % (args.cell, instance.group(1), args.pins[0], first.group(1), args.pins[1], second.group(1)))
