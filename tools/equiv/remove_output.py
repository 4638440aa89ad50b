#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser(description="copy a flat netlist with one output port turned into a wire")
parser.add_argument("--port", required=True)
parser.add_argument("netlist")
parser.add_argument("out")
args = parser.parse_args()

text = open(args.netlist).read()
header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.M | re.S)
ports = [port.strip() for port in header.group(1).split(",")]
if args.port not in ports:
    raise SystemExit("no port %s" % args.port)
ports.remove(args.port)

declaration = re.compile(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?)%s\s*;" % re.escape(args.port), re.M)
body, count = declaration.subn(r"\1wire\2%s;" % args.port, text[header.end():], count=1)
if count != 1:
    raise SystemExit("no output declaration of %s" % args.port)

with open(args.out, "w") as out:
    out.write(text[:header.start(1)] + ", ".join(ports) + text[header.end(1):header.end()] + body)
