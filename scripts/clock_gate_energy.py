#!/usr/bin/env python3
"""Clock energy of a flop and of an integrated clock gate from the kit's typical Liberty, and the smallest group
of flops that a clock gate pays for at a given load rate."""

import argparse
import bisect
import collections
import csv
import glob
import gzip
import itertools
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import block_units  # noqa: E402

FLOP = "SDFHx1_ASAP7_75t_R"
GATE = "ICGx1_ASAP7_75t_R"
HOLD_GATES = ("AO22x1", "AO22x2", "AOI22xp33", "AOI22xp5", "AOI22x1", "OA22x2", "OAI22xp33", "OAI22xp5",
              "OAI22x1", "AO32x1", "AO21x1", "AOI221x1")
RATES = (0.0, 0.1, 0.25, 0.5, 0.75)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [g for g in self.groups if g.kind == kind and (name is None or g.args == name)]


def read_liberty(path):
    """Groups and attributes of a Liberty file, as nested Group objects."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    for match in re.finditer(r'((?:"[^"]*"|[^{};"])*)([{};])', text):
        statement, mark = match.group(1).strip(), match.group(2)
        if mark == "{":
            head = re.match(r"(\w+)\s*\((.*)\)\s*$", statement, re.S)
            if not head:
                raise SystemExit(f"error: {path}: cannot read the group header '{statement[:60]}'")
            group = Group(head.group(1), head.group(2).strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif mark == "}":
            stack.pop()
            if not stack:
                raise SystemExit(f"error: {path}: unbalanced braces")
        elif statement:
            simple = re.match(r"(\w+)\s*:\s*(.*)$", statement, re.S)
            complex_ = re.match(r"(\w+)\s*\((.*)\)\s*$", statement, re.S)
            if simple:
                stack[-1].attributes[simple.group(1)] = simple.group(2).strip().strip('"')
            elif complex_:
                stack[-1].attributes[complex_.group(1)] = complex_.group(2).strip()
    if len(stack) != 1:
        raise SystemExit(f"error: {path}: unbalanced braces")
    return root


def numbers(text):
    return [float(v) for v in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


def table_value(group, slew, load=None):
    """Value of a power table at an input slew (and an output load), linear between the points and held at
    the ends."""
    values = numbers(group.attributes.get("values", ""))
    if "index_1" not in group.attributes:
        if len(values) != 1:
            raise SystemExit(f"error: a table without index has {len(values)} values")
        return values[0]
    first = numbers(group.attributes["index_1"])
    second = numbers(group.attributes.get("index_2", "0"))
    if len(values) != len(first) * len(second):
        raise SystemExit(f"error: a table of {len(first)} x {len(second)} points has {len(values)} values")

    def weights(axis, x):
        if len(axis) == 1:
            return [(0, 1.0)]
        x = min(max(x, axis[0]), axis[-1])
        upper = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
        share = (x - axis[upper - 1]) / (axis[upper] - axis[upper - 1])
        return [(upper - 1, 1 - share), (upper, share)]

    total = 0.0
    for i, wi in weights(first, slew):
        for j, wj in weights(second, load if load is not None else 0.0):
            total += wi * wj * values[i * len(second) + j]
    return total


def when_duty(expression, state):
    """Share of states in which a Liberty when expression holds: the pins in state are fixed (a value, or a
    function of the free pins), every other pin of the expression or of state["free"] is 0 or 1 with equal
    chance."""
    if not expression:
        return 1.0
    python = expression.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    python = python.replace("+", " or ").replace("|", " or ")
    if re.search(r"['^]", python):
        raise SystemExit(f"error: when expression '{expression}' uses an operator this reader does not follow")
    pins = sorted(set(re.findall(r"[A-Za-z_]\w*", python)) - {"not", "and", "or"})
    free = sorted((set(pins) | set(state.get("free", ()))) - set(state))
    held = 0
    for bits in itertools.product((0, 1), repeat=len(free)):
        values = dict(zip(free, bits))
        for pin, rule in state.items():
            if pin != "free":
                values[pin] = rule(values) if callable(rule) else rule
        held += bool(eval(python, {}, values))
    return held / 2 ** len(free)


def pin_energy(cell, pin, state, slew, load=None, related=None):
    """Internal energy per rise and fall of a pin, summed over both supply pins and weighted by each group's
    when, as sign-off's timer weights them (fJ)."""
    groups = cell.find("pin", pin)
    if not groups:
        raise SystemExit(f"error: {cell.args} has no pin {pin}")
    total = 0.0
    for power in groups[0].find("internal_power"):
        if related is not None and power.attributes.get("related_pin") != related:
            continue
        duty = when_duty(power.attributes.get("when"), state)
        for edge in ("rise_power", "fall_power"):
            for table in power.find(edge):
                total += duty * table_value(table, slew, load)
    return total


def pin_capacitance(cell, pin):
    attributes = cell.find("pin", pin)[0].attributes
    rise = float(attributes.get("rise_capacitance", attributes["capacitance"]))
    fall = float(attributes.get("fall_capacitance", attributes["capacitance"]))
    return (rise + fall) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--def", dest="def_file", required=True,
                        help="DEF whose flop and clock gate masters are counted")
    parser.add_argument("--report", help="sign-off's report.json, for the clock slew at TT (clock_slew_ps)")
    parser.add_argument("--slew-ps", type=float, help="clock slew at the pins, in place of the report's")
    parser.add_argument("--flop", default=FLOP)
    parser.add_argument("--gate", default=GATE)
    parser.add_argument("--out", help="TSV of the clock energy of every flop master of the TT libraries")
    args = parser.parse_args()

    slew = args.slew_ps
    if slew is None:
        if not args.report:
            raise SystemExit("error: give --slew-ps or --report")
        slew = json.load(open(args.report)).get("figures", {}).get("clock_slew_ps")
        if slew is None:
            raise SystemExit(f"error: {args.report} has no figure clock_slew_ps")
    paths = sorted(glob.glob(os.path.join(args.platform, "lib", "NLDM", "asap7sc7p5t_SEQ_*VT_TT_nldm_*.lib*")))
    if not paths:
        raise SystemExit(f"error: no TT sequential Liberty under {args.platform}/lib/NLDM")
    cells = {}
    voltage = None
    for path in paths:
        library = read_liberty(path)
        library_voltage = float(library.groups[0].attributes.get("nom_voltage", "nan"))
        if voltage is not None and library_voltage != voltage:
            raise SystemExit(f"error: {path} is at {library_voltage} V, the others at {voltage} V")
        voltage = library_voltage
        units = library.groups[0].attributes
        capacitance_unit = units.get("capacitive_load_unit", "").replace(" ", "").lower()
        if capacitance_unit != "1,ff" or units.get("voltage_unit") != "1V":
            raise SystemExit(f"error: {path} is not in fF and V, which the energy here assumes (fJ)")
        for cell in library.groups[0].find("cell"):
            cells[cell.args] = (cell, path)
    for name in (args.flop, args.gate):
        if name not in cells:
            raise SystemExit(f"error: no cell {name} in {', '.join(paths)}")
    _, masters = block_units.platform_lef(args.platform)

    used = collections.Counter()
    with open(args.def_file) as stream:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                master = line.split()[2]
                if block_units.SEQUENTIAL.match(master) or block_units.CLOCK_GATE.match(master):
                    used[master] += 1
    print(f"flop, latch and clock gate masters in {args.def_file}")
    for master, count in sorted(used.items(), key=lambda item: -item[1]):
        print(f"  {master:26} {count:6d}")

    # held: scan off and D equal to the stored bit (QN the inverse of D); any: scan off, all else free
    held = {"SE": 0, "D": lambda values: 1 - values["QN"], "free": ("QN",)}
    loose = {"SE": 0}
    rows = []
    for name, (cell, path) in sorted(cells.items()):
        if not block_units.SEQUENTIAL.match(name) or not cell.find("pin", "CLK"):
            continue
        capacitance = pin_capacitance(cell, "CLK")
        rows.append({"master": name, "area_um2": block_units.area(masters, name) if name in masters else float("nan"),
                     "clk_cap_ff": capacitance,
                     "internal_held_fj": pin_energy(cell, "CLK", held, slew),
                     "internal_any_fj": pin_energy(cell, "CLK", loose, slew),
                     "pin_cv2_fj": capacitance * voltage ** 2})
    if args.out:
        with open(args.out, "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=list(rows[0]), delimiter="\t", lineterminator="\n")
            writer.writeheader()
            for row in rows:
                writer.writerow({key: f"{value:.5f}" if isinstance(value, float) else value
                                 for key, value in row.items()})

    print()
    print(f"clock pin energy per cycle (rise and fall, VDD and VSS groups) at {slew:.1f} ps slew, {voltage} V, "
          f"from {', '.join(os.path.basename(p) for p in paths)}")
    print(f"  {'master':26} {'area um2':>8} {'C clk fF':>8} {'held fJ':>8} {'any fJ':>8} {'CV2 fJ':>8}")
    for row in rows:
        if row["master"] in used or row["master"] == args.flop:
            print(f"  {row['master']:26} {row['area_um2']:8.4f} {row['clk_cap_ff']:8.4f} "
                  f"{row['internal_held_fj']:8.4f} {row['internal_any_fj']:8.4f} {row['pin_cv2_fj']:8.4f}")

    flop = next(row for row in rows if row["master"] == args.flop)
    gate, _ = cells[args.gate]
    gate_cap = pin_capacitance(gate, "CLK")
    gate_low = pin_energy(gate, "CLK", {"ENA": 0, "SE": 0, "GCLK": 0}, slew)
    gate_high = pin_energy(gate, "CLK", {"ENA": 1, "SE": 0}, slew)

    def gate_out(load):
        return pin_energy(gate, "GCLK", {"ENA": 1, "SE": 0}, slew, load, related="CLK")

    flop_energy = flop["internal_held_fj"] + flop["pin_cv2_fj"]
    print()
    print(f"{args.gate}: area {block_units.area(masters, args.gate):.4f} um2, CLK {gate_cap:.4f} fF "
          f"(CV2 {gate_cap * voltage ** 2:.4f} fJ)")
    print(f"  CLK pin, enable low  {gate_low:8.4f} fJ per cycle (GCLK held low)")
    print(f"  CLK pin, enable high {gate_high:8.4f} fJ per cycle")
    for count in (1, 4, 8, 16, 32):
        print(f"  GCLK output, enable high, {count:2d} flop pins ({count * flop['clk_cap_ff']:6.2f} fF) "
              f"{gate_out(count * flop['clk_cap_ff']):8.4f} fJ per cycle")
    print(f"{args.flop}: clocking one held flop {flop['internal_held_fj']:.4f} fJ internal + "
          f"{flop['pin_cv2_fj']:.4f} fJ CV2 = {flop_energy:.4f} fJ per cycle")

    print()
    print("cell areas from the LEF (um2)")
    for base in HOLD_GATES:
        name = f"{base}_ASAP7_75t_R"
        area = f"{block_units.area(masters, name):8.4f}" if name in masters else "not in the LEF"
        print(f"  {name:26} {area}")
    for name in sorted({args.flop, args.gate, "DFFHQNx1_ASAP7_75t_R"} | {m for m in used if m.endswith("_R")}):
        print(f"  {name:26} {block_units.area(masters, name):8.4f}")

    # a gate pays when N (1 - r) E_flop > E_gate(r, N)
    print()
    print("smallest group N for which one clock gate saves energy, at load rate r")
    print("  E_gate(r, N) = (1 - r) E_clk,low + r (E_clk,high + E_gclk(N C_flop)) + C_gate V2; a flop clocked in a "
          "loading cycle costs the same gated or not, so the saving is N (1 - r) E_flop")
    print(f"  {'r':>5} {'E_gate fJ':>10} {'N min':>6} {'saving fJ per flop, N = 32':>27}")
    for rate in RATES:
        count = 1
        while True:
            cost = (1 - rate) * gate_low + rate * (gate_high + gate_out(count * flop["clk_cap_ff"])) + \
                gate_cap * voltage ** 2
            if count * (1 - rate) * flop_energy > cost:
                break
            count += 1
            if count > 10000:
                raise SystemExit(f"error: no group size pays at r = {rate}")
        saving = 32 * (1 - rate) * flop_energy - ((1 - rate) * gate_low + rate * (
            gate_high + gate_out(32 * flop["clk_cap_ff"])) + gate_cap * voltage ** 2)
        print(f"  {rate:5.2f} {cost:10.4f} {count:6d} {saving / 32:27.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
