#!/usr/bin/env python3
"""Trace the scan chains of a routed netlist and gather the kit's cell models for the shift test.

Writes OUT/chains.hex (one word per chain: bit 31 set where the chain inverts, bits 30:0 its length in
flops), OUT/chains.txt (the same as a table) and OUT/cells.v (the kit's models for every threshold
voltage). Exits 1 when a chain cannot be traced from scan_in[k] to scan_out[k].
"""

import argparse
import pathlib
import re
import sys

MODEL_FILES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
PASS_THROUGH = {"BUF": False, "HB": False, "INV": True, "CKINVDC": True}  # cell prefix: inverts; repair uses CKINVDC too
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def cell_models(folder, out):
    """The kit ships RVT models only; LVT and SLVT are the same cells under other names. Flop and latch
    outputs get 50 ps, so that no flop sees a neighbour's new value behind a deeper leaf of the zero-delay
    clock tree."""
    models = []
    for group in MODEL_FILES:
        matches = sorted(pathlib.Path(folder).glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if not matches:
            raise FileNotFoundError(f"no {group} model in {folder}")
        text = matches[-1].read_text()
        if group == "SEQ":
            text = re.sub(r"^(\s*)buf \((Q|QN),", r"\1buf #0.05 (\2,", text, flags=re.M)
        models.append(text)
        for flavour in ("L", "SL"):
            models.append(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ")
                          .replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}("))
    (out / "cells.v").write_text("\n".join(models))


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+mvi\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ValueError(f"{path}: no module mvi")
    instances = {}
    loads = {}
    for statement in module.group(1).split(";"):
        words = statement.split()
        if not words or words[0] in ("input", "output", "inout", "wire", "supply0", "supply1"):
            continue
        if words[0] == "assign":
            target, source = (net_name(side) for side in statement.split("assign", 1)[1].split("="))
            name = f"assign {target}"
            instances[name] = ("assign", {"A": source, "Y": target})
            loads.setdefault(source, []).append((name, "A"))
            continue
        match = STATEMENT.match(statement)
        if not match:
            if words[0].startswith("("):
                continue
            raise ValueError(f"unread statement: {statement.strip()[:100]}")
        master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if net:
                loads.setdefault(net, []).append((name, pin))
    return instances, loads


def next_stop(net, instances, loads, port):
    """Follows a net through buffers and inverters to the next scan flop, lockup latch or the port."""
    found = []
    queue = [(net, False)]
    seen = set()
    while queue:
        net, inverted = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == port:
            found.append(("port", None, inverted))
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if master == "assign" or any(master.startswith(prefix) for prefix in PASS_THROUGH):
                if pin == "A":
                    flip = master != "assign" and PASS_THROUGH[next(p for p in PASS_THROUGH if master.startswith(p))]
                    queue.append((pins["Y"], inverted ^ flip))
            elif master.startswith("SDF") and pin == "SI":
                found.append(("flop", name, inverted))
            elif master.startswith("DLL") and pin == "D" and "lockup" in name:
                found.append(("lockup", name, inverted))
    return found


def trace(chain, instances, loads):
    net = f"scan_in[{chain}]"
    port = f"scan_out[{chain}]"
    length = 0
    inverted = False
    visited = set()
    while True:
        stops = next_stop(net, instances, loads, port)
        if len(stops) != 1:
            raise ValueError(f"chain {chain}: net {net} reaches {len(stops)} chain elements "
                             f"({', '.join(kind for kind, _, _ in stops) or 'none'})")
        kind, name, flip = stops[0]
        inverted ^= flip
        if kind == "port":
            return length, inverted
        if name in visited:
            raise ValueError(f"chain {chain}: loops at {name}")
        visited.add(name)
        master, pins = instances[name]
        if kind == "flop":
            length += 1
            inverted = not inverted
            net = pins["QN"]
        else:
            net = pins["Q"]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        cell_models(args.models, out)
        instances, loads = read_netlist(args.netlist)
        chains = [trace(chain, instances, loads) for chain in range(args.chains)]
    except (OSError, ValueError) as error:
        print(f"error: {error}")
        return 1
    flops = sum(1 for master, _ in instances.values() if master.startswith("SDF"))
    if sum(length for length, _ in chains) != flops:
        print(f"error: the chains hold {sum(length for length, _ in chains)} of {flops} scan flops")
        return 1
    with open(out / "chains.hex", "w") as words, open(out / "chains.txt", "w") as table:
        table.write("chain  flops  inverts\n")
        for chain, (length, inverted) in enumerate(chains):
            words.write(f"{(int(inverted) << 31) | length:08x}\n")
            table.write(f"{chain:5d}  {length:5d}  {'yes' if inverted else 'no'}\n")
    print((out / "chains.txt").read_text(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
