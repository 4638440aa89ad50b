#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser(description="check that two word-level references hold registers of the same names and widths")
parser.add_argument("golden")
parser.add_argument("candidate")
args = parser.parse_args()

name = r"(\\\S+ |[A-Za-z_][\w$]*)"
declaration = re.compile(r"^\s*(?:wire|reg|input|output|inout)\s+(?:signed\s+)?(?:\[(\d+):(\d+)\]\s*)?%s\s*;" % name, re.M)
register = re.compile(r"^\s*\\\$(\w*(?:dff|dlatch)\w*)\s+#\(.*?\)\s*\S+\s*\((.*?)\);", re.M | re.S)
output = re.compile(r"\.Q\(\s*%s\s*(?:\[(\d+)(?::(\d+))?\])?\s*\)" % name)


def register_bits(path):
    text = open(path).read()
    ranges = {}
    for match in declaration.finditer(text):
        ranges.setdefault(match.group(3).strip(), (int(match.group(1) or 0), int(match.group(2) or 0)))
    bits = {}
    for match in register.finditer(text):
        connection = output.search(match.group(2))
        if not connection:
            raise SystemExit("%s: a register of kind %s whose output is not one wire" % (path, match.group(1)))
        wire = connection.group(1).strip()
        if connection.group(2) is None:
            high, low = ranges[wire]
        else:
            high = int(connection.group(2))
            low = int(connection.group(3) if connection.group(3) is not None else high)
        for bit in range(min(low, high), max(low, high) + 1):
            bits["%s[%d]" % (wire.lstrip("\\"), bit)] = match.group(1)
    return bits


golden = register_bits(args.golden)
candidate = register_bits(args.candidate)
missing = sorted(set(golden) - set(candidate))
added = sorted(set(candidate) - set(golden))
print("register bits: golden %d, candidate %d, missing %d, added %d" % (len(golden), len(candidate), len(missing), len(added)))
for bit in missing[:20]:
    print("missing: %s" % bit)
for bit in added[:20]:
    print("added: %s" % bit)
if missing or added:
    raise SystemExit(1)
