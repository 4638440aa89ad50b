#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists.

Compares the logic in front of every register, memory and clock gate input and every output port of the
patched design's netlist with the release's, and writes the cones of those that differ as a Tcl file of
database edits: new cells and nets for the cone, new registers, and the inputs to reconnect. Cone inputs
are joined to the database's nets by register, memory and port names.

The two syntheses map unchanged logic differently, so the cones are compared by value: both netlists are
evaluated on the same random values of the registers, memories and ports, 4,096 patterns at once, and an
input whose values differ in any pattern is taken as changed. Logic judged unchanged this way is not proved
equal here; the equivalence of the finished layout to the patched RTL is checked after the ECO. Random values
seldom reach an input behind a wide compare, so an input whose logic reads a new register counts as
changed whatever the patterns give.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC|fakeram)")
SCAN_TWIN = re.compile(r"^DFFHQNx([123])_ASAP7_75t_([RL]|SL)$")


def function_of(cell):
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)
    match = re.match(r"^(.+?)x(p\d+|\d+(p\d+)?)[A-Za-z]*$", base)
    return match.group(1) if match else base


PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def read_functions(lib_files):
    """Output pin functions of the combinational cells, as Python expressions of the input pins."""
    functions = defaultdict(dict)
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).strip()
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
                    if text in ("0", "1"):
                        text = "0" if text == "0" else "MASK"
                    functions[cell][pin] = compile(f"({text}) & MASK", f"{cell}.{pin}", "eval")
    return functions


def pattern(key):
    """Random values of a register output, memory output or port, the same in both netlists."""
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(PATTERNS)


def read_directions(lef_files):
    directions = defaultdict(dict)
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.drivers = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(");") + 2:text.rindex("endmodule")]
        widths = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                rest = words[1]
                match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
                names = []
                if match:
                    high, low, name = int(match.group(1)), int(match.group(2)), match.group(3).strip()
                    names = [f"{name}[{bit}]" for bit in range(low, high + 1)]
                else:
                    names = [name.strip() for name in rest.split(",")]
                (self.inputs if words[0] == "input" else self.outputs).update(names)
                continue
            if words[0] == "wire":
                continue
            self.read_cell(statement, directions)
        for name in self.inputs:
            self.drivers[name] = ("port", name)

    @staticmethod
    def net_name(text):
        text = text.strip()
        if text.startswith("\\"):
            text = text[1:].split()[0]
        return text

    def read_cell(self, statement, directions):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise SystemExit(f"error: unparsed statement: {statement[:120]}")
        cell, name, connections = match.group(1), match.group(2), match.group(3)
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections, flags=re.S):
            if value.startswith("{"):
                bits = [self.net_name(bit) for bit in value[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif value:
                pins[pin] = self.net_name(value)
        if cell not in directions:
            raise SystemExit(f"error: cell {cell} of {name} has no LEF view")
        self.cells[name] = (cell, pins)
        for pin, net in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                raise SystemExit(f"error: pin {pin} of {cell} has no direction")
            if direction == "OUTPUT":
                self.drivers[net] = ("cell", name, pin)
            else:
                self.loads[net].append((name, pin))

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def endpoints(self, directions):
        points = {}
        for name, (cell, pins) in self.cells.items():
            if not self.is_sequential(name):
                continue
            for pin, net in pins.items():
                if directions[cell][pin] != "OUTPUT" and pin not in ("CLK", "clk"):
                    points[(name, pin)] = net
        for port in self.outputs:
            points[("port", port)] = port
        return points

    def values(self, functions):
        """Value of each net on the random patterns, down to registers, memories, clock gates and ports."""
        memo = {}

        def visit(start):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                driver = self.drivers.get(net)
                if driver is None:
                    memo[net] = 0
                    stack.pop()
                    continue
                if driver[0] == "port":
                    memo[net] = pattern(f"port:{driver[1]}")
                    stack.pop()
                    continue
                _, name, out_pin = driver
                cell, pins = self.cells[name]
                if self.is_sequential(name):
                    memo[net] = pattern(f"seq:{name}:{out_pin}")
                    stack.pop()
                    continue
                inputs = {pin: other for pin, other in pins.items() if not self.is_output(cell, pin)}
                pending = [other for other in inputs.values() if other not in memo]
                if pending:
                    stack.extend(pending)
                    continue
                if out_pin not in functions.get(cell, {}):
                    raise SystemExit(f"error: no function for pin {out_pin} of {cell}")
                value = eval(functions[cell][out_pin], {"MASK": MASK}, {"v": {pin: memo[other] for pin, other in inputs.items()}})
                memo[net] = value
                stack.pop()
            return memo[start]

        return visit

    def reads(self, registers):
        """Whether each net's logic reads any of the given registers."""
        memo = {}

        def visit(start):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                driver = self.drivers.get(net)
                if driver is None or driver[0] == "port":
                    memo[net] = False
                    stack.pop()
                    continue
                _, name, _ = driver
                cell, pins = self.cells[name]
                if self.is_sequential(name):
                    memo[net] = name in registers
                    stack.pop()
                    continue
                inputs = [other for pin, other in pins.items() if not self.is_output(cell, pin)]
                pending = [other for other in inputs if other not in memo]
                if pending:
                    stack.extend(pending)
                    continue
                memo[net] = any(memo[other] for other in inputs)
                stack.pop()
            return memo[start]

        return visit

    def is_output(self, cell, pin):
        return DIRECTIONS[cell].get(pin) == "OUTPUT"


DIRECTIONS = {}


def tcl_name(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="netlist of the release's synthesis")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL's synthesis")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells, for their functions")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True, help="database edits")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    DIRECTIONS.update(read_directions(args.lef))
    release = Netlist(args.release, DIRECTIONS)
    patched = Netlist(args.patched, DIRECTIONS)

    release_points = release.endpoints(DIRECTIONS)
    patched_points = patched.endpoints(DIRECTIONS)
    functions = read_functions(args.lib)
    release_value = release.values(functions)
    patched_value = patched.values(functions)

    release_registers = {name for name in release.cells if release.is_sequential(name)}
    patched_registers = {name for name in patched.cells if patched.is_sequential(name)}
    removed = sorted(release_registers - patched_registers)
    if removed:
        raise SystemExit(f"error: {len(removed)} registers of the release are gone, first {removed[0]}")
    added = sorted(patched_registers - release_registers)
    for name in added:
        cell = patched.cells[name][0]
        if not SCAN_TWIN.match(cell):
            raise SystemExit(f"error: new register {name} is a {cell}, which has no scan twin here")

    reads_new = patched.reads(set(added))
    changed = []
    for point, net in sorted(patched_points.items()):
        if point[0] != "port" and point[0] in added:
            changed.append(point)
            continue
        if point not in release_points:
            raise SystemExit(f"error: input {point} has no counterpart in the release")
        if reads_new(net) or patched_value(net) != release_value(release_points[point]):
            changed.append(point)

    # the cones of the changed inputs, down to registers, memories, clock gates, ports and ties
    cone = []
    seen = set()
    stack = [patched_points[point] for point in changed]
    while stack:
        net = stack.pop()
        driver = patched.drivers.get(net)
        if driver is None or driver[0] == "port":
            continue
        _, name, _ = driver
        if name in seen or patched.is_sequential(name):
            continue
        seen.add(name)
        cone.append(name)
        cell, pins = patched.cells[name]
        for pin, other in pins.items():
            if DIRECTIONS[cell][pin] != "OUTPUT":
                stack.append(other)
    cone.sort(key=lambda name: (patched.cells[name][0], name))

    # nets of the database for each net of the patched netlist that the edits read
    new_net = {}
    for index, name in enumerate(cone):
        cell, pins = patched.cells[name]
        for pin, net in pins.items():
            if DIRECTIONS[cell][pin] == "OUTPUT":
                new_net[net] = f"{args.prefix}_net_{len(new_net)}"
    for name in added:
        cell, pins = patched.cells[name]
        new_net[pins["QN"]] = f"{args.prefix}_net_{len(new_net)}"

    lines = ["# generated by scripts/eco_cones.py: database edits of the functional ECO"]

    def source(net):
        """Tcl expression for the database net that carries a patched net."""
        if net in new_net:
            return f"[eco_net {tcl_name(new_net[net])}]"
        driver = patched.drivers.get(net)
        if driver is None:
            raise SystemExit(f"error: net {net} of the patched netlist has no driver")
        if driver[0] == "port":
            return f"[eco_port_net {tcl_name(driver[1])}]"
        _, name, pin = driver
        function = function_of(patched.cells[name][0])
        if function in ("TIEHI", "TIELO"):
            return f"[eco_tie {function}]"
        return f"[eco_pin_net {tcl_name(name)} {pin}]"

    ties = 0
    for name in added:
        cell = patched.cells[name][0]
        drive, _ = SCAN_TWIN.match(cell).groups()
        lines.append(f"eco_register {tcl_name(name)} SDFHx{drive}_ASAP7_75t_R {tcl_name(new_net[patched.cells[name][1]['QN']])}")
    for index, name in enumerate(cone):
        cell, pins = patched.cells[name]
        flavour_free = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", cell)
        connections = []
        for pin, net in sorted(pins.items()):
            if DIRECTIONS[cell][pin] == "OUTPUT":
                connections.append(f"{pin} [eco_net {tcl_name(new_net[net])}]")
            else:
                if source(net).startswith("[eco_tie"):
                    ties += 1
                connections.append(f"{pin} {source(net)}")
        lines.append(f"eco_cell {args.prefix}_cell_{index} {flavour_free} [list {' '.join(connections)}]")
    for point in changed:
        name, pin = point
        net = patched_points[point]
        if name == "port":
            lines.append(f"eco_port_drive {tcl_name(pin)} {source(net)}")
        else:
            lines.append(f"eco_reconnect {tcl_name(name)} {pin} {source(net)}")
    with open(args.tcl, "w") as tcl:
        tcl.write("\n".join(lines) + "\n")

    functions = defaultdict(int)
    for name in cone:
        functions[function_of(patched.cells[name][0])] += 1
    existing = [point for point in changed if point[0] == "port" or point[0] not in added]
    with open(args.report, "w") as report:
        report.write(f"registers of the release: {len(release_registers)}, of the patched design: {len(patched_registers)}\n")
        report.write(f"new registers: {len(added)}\n")
        report.write(f"changed inputs of existing registers, memories, clock gates and ports: {len(existing)}\n")
        for point in existing:
            report.write(f"  {point[0]} {point[1]}\n")
        report.write(f"cone cells copied: {len(cone)} (tie inputs {ties})\n")
        for function, count in sorted(functions.items(), key=lambda item: -item[1]):
            report.write(f"  {function:12s} {count}\n")
        report.write("new registers by group:\n")
        groups = defaultdict(int)
        for name in added:
            groups[re.sub(r"\[\d+\]", "[*]", name.split("$")[0])] += 1
        for group, count in sorted(groups.items()):
            report.write(f"  {group} {count}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    sys.exit(main())
