#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser(description="copy a gate-level netlist with one term dropped from a clock gate's enable")
parser.add_argument("--cell", default="ICGx1_ASAP7_75t_R")
parser.add_argument("--skip-gates-of", help="a netlist whose clock gates are left alone")
parser.add_argument("--instance", help="the gate to change, else the first by name whose enable is an OR")
parser.add_argument("--gate-out", help="file that gets the name of the changed gate")
parser.add_argument("netlist")
parser.add_argument("out")
args = parser.parse_args()

text = open(args.netlist).read()
gate = re.compile(r"^\s*%s\s+(\\\S+ |\S+)\s*\((.*?)\);" % re.escape(args.cell), re.M | re.S)

skipped = set()
if args.skip_gates_of:
    skipped = {match.group(1).strip().lstrip("\\") for match in gate.finditer(open(args.skip_gates_of).read())}

# nets are followed through plain assigns to the OR that drives them
aliases = dict(re.findall(r"^\s*assign\s+(\S+(?: \[\d+\])?)\s*=\s*(\S+(?: \[\d+\])?)\s*;", text, re.M))
ors = {}
for match in re.finditer(r"^\s*\\\$_OR_\s+\S+\s*\(\s*\.A\(([^)]*)\),\s*\.B\(([^)]*)\),\s*\.Y\(([^)]*)\)\s*\);", text, re.M):
    ors[match.group(3).strip()] = (match.group(1).strip(), match.group(2).strip())


def driving_or(net):
    seen = set()
    while net not in ors and net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return ors.get(net)


chosen = None
for match in sorted(gate.finditer(text), key=lambda match: match.group(1).strip()):
    name = match.group(1).strip().lstrip("\\")
    if name in skipped or (args.instance and name != args.instance):
        continue
    enable = re.search(r"\.ENA\(([^)]*)\)", match.group(2))
    if enable and driving_or(enable.group(1).strip()):
        chosen = name, match, enable
        break
if not chosen:
    raise SystemExit("no %s whose enable is an OR" % args.cell)

name, match, enable = chosen
kept, dropped = driving_or(enable.group(1).strip())
body = match.group(2).replace(enable.group(0), ".ENA(%s)" % kept)
open(args.out, "w").write(text[:match.start(2)] + body + text[match.end(2):])
if args.gate_out:
    open(args.gate_out, "w").write(name + "\n")
print("%s %s: enable %s is now %s, the term %s is dropped" % (args.cell, name, enable.group(1).strip(), kept, dropped))
