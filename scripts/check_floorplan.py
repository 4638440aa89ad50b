#!/usr/bin/env python3
"""Holds the floorplan, pins, scan chains and routing layers of the block to its targets. With --same-as, the
die and the pins are held to an earlier release's LEF view in place of the starting utilization."""

import argparse
import glob
import os
import re
import sys
import tomllib

UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 1.0
RATIO = 4.5
RATIO_TOLERANCE = 0.005
CHAINS = 16
BANK = "fakeram_256x128"
BUFFER = "fakeram_256x64"
SIDES = {
    "N": ("plane_", "quad_"),
    "S": ("res_", "slot_"),
    "W": ("clk", "pclk", "rst_n", "presetn", "apb_", "scan_"),
    "E": (),
}
SYNCHRONIZER = re.compile(r"sync_stage|mvi_reset_sync|reset_stage")


class Def:
    """The parts of a DEF file that the checks read; names lose their escapes."""

    def __init__(self, path):
        text = open(path).read().replace("\\", "")
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.rows = []
        for x, y, site_count, step in re.findall(
                r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            self.rows.append((int(x), int(y), int(x) + int(site_count) * int(step)))
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
            self.components[name] = {
                "master": master,
                "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
                "halo": tuple(int(v) for v in halo.groups()) if halo else None,
            }
        self.pins = {}
        self.pin_shapes = {}
        for entry in self.section(text, "PINS").split(";"):
            match = re.search(r"-\s+(\S+)\s.*?\+ PLACED \( (-?\d+) (-?\d+) \)", entry, re.S)
            if match:
                self.pins[match.group(1)] = (int(match.group(2)), int(match.group(3)))
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
                if layer:
                    x, y = self.pins[match.group(1)]
                    x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
                    self.pin_shapes[match.group(1)] = (layer.group(1), x + x0, y + y0, x + x1, y + y1)
        self.nets = {}
        for entry in self.section(text, "\nNETS").split(";"):
            match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
            if match:
                self.nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0])

    @staticmethod
    def section(text, name):
        match = re.search(name + r" \d+ ;(.*?)END " + name.strip(), text, re.S)
        if not match:
            raise ValueError(f"no {name.strip()} section")
        return match.group(1)

    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[1] for r in self.rows) + self.row_height)


def read_lef(paths):
    """Size and class of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters


class Checker:
    def __init__(self):
        self.failed = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failed += 1


def box_of(component, masters, units):
    x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def side_of(point, die):
    x, y = point
    distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    return min(distances, key=distances.get)


def read_block_lef(path):
    """Die size and signal pin shapes (layer and rectangle in um) of a block's LEF view."""
    size = None
    pins = {}
    name = None
    layer = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["SIZE"] and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            name = words[1]
        elif words[:1] == ["USE"] and name and words[1] != "SIGNAL":
            name = None
        elif words[:1] == ["LAYER"] and name:
            layer = words[1]
        elif words[:1] == ["RECT"] and name and name not in pins:
            pins[name] = (layer, *(float(v) for v in words[1:5]))
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
            name = None
    if size is None or not pins:
        raise ValueError(f"no SIZE or no pins in {path}")
    return size, pins


def check_same_as(check, placed, lef):
    """The die and every pin's layer and shape equal those of an earlier release's LEF view."""
    (width, height), pins = read_block_lef(lef)
    units = placed.units
    die = ((placed.die[2] - placed.die[0]) / units, (placed.die[3] - placed.die[1]) / units)
    check.result("die", abs(die[0] - width) < 1e-3 and abs(die[1] - height) < 1e-3,
                 f"die {die[0]:.3f} x {die[1]:.3f} um, release view {width:.3f} x {height:.3f} um ({lef})")
    problems = []
    for name, (layer, *rect) in sorted(pins.items(), key=lambda item: natural(item[0])):
        shape = placed.pin_shapes.get(name)
        if shape is None:
            problems.append(f"{name} missing")
            continue
        placed_rect = [v / units for v in shape[1:]]
        if shape[0] != layer or any(abs(a - b) > 1e-3 for a, b in zip(placed_rect, rect)):
            problems.append(f"{name} on {shape[0]} at ({placed_rect[0]:.3f}, {placed_rect[1]:.3f}), "
                            f"release view {layer} at ({rect[0]:.3f}, {rect[1]:.3f})")
    extra = sorted(set(placed.pin_shapes) - set(pins))
    if extra:
        problems.append(f"{len(extra)} pins not in the release view: {', '.join(extra[:4])}")
    check.result("pins", not problems, "; ".join(problems[:8]) or
                 f"{len(pins)} signal pins on the layers and at the places of the release view")


def check_utilization(check, floorplan, scan, masters, held=True, ceiling=None):
    core = floorplan.core()
    units = floorplan.units
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    area = 0.0
    for component in scan.components.values():
        master = masters[component["master"]]
        if "WELLTAP" in master["class"] or "ENDCAP" in master["class"]:
            continue
        area += master["size"][0] * master["size"][1]
    utilization = 100 * area / core_area
    if held:
        check.result("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"{utilization:.1f}% of the core (scan netlist and macros), target {UTILIZATION}% "
                     f"+/- {UTILIZATION_TOLERANCE}")
    elif ceiling is not None:
        check.result("utilization", round(utilization, 1) <= ceiling,
                     f"{utilization:.1f}% of the core (scan netlist and macros) in the earlier release's outline, "
                     f"at most {ceiling}%")
    else:
        print(f"NOTE  utilization: {utilization:.1f}% of the core (scan netlist and macros), not held: the "
              f"outline is the earlier release's")
    return core


def check_outline(check, placed):
    x0, y0, x1, y1 = placed.die
    width = (x1 - x0) / placed.units
    height = (y1 - y0) / placed.units
    ratio = width / height
    check.result("outline", abs(ratio / RATIO - 1) <= RATIO_TOLERANCE,
                 f"die {width:.3f} x {height:.3f} um, {ratio:.3f}:1 with the long edges north and south, "
                 f"target {RATIO}:1 within {100 * RATIO_TOLERANCE:.1f}%")


def masters_row_height(masters):
    heights = [m["size"][1] for m in masters.values() if m["class"] == "CORE"]
    return min(heights)


def check_macros(check, placed, masters, core):
    units = placed.units
    banks = sorted((n for n, c in placed.components.items() if c["master"] == BANK), key=natural)
    buffers = sorted((n for n, c in placed.components.items() if c["master"] == BUFFER), key=natural)
    if len(banks) != 8 or len(buffers) != 2:
        check.result("macros", False, f"found {len(banks)} banks and {len(buffers)} fragment buffers")
        return []
    boxes = {n: box_of(placed.components[n], masters, units) for n in banks + buffers}
    orient = {n: placed.components[n]["place"][2] for n in banks + buffers}
    problems = []
    # facing pairs: MY (FN) with pins east, then R0 (N) with pins west; backs abutted between pairs
    for first in (0, 4):
        group = banks[first:first + 4]
        expected = ["FN", "N", "FN", "N"]
        if [orient[n] for n in group] != expected:
            problems.append(f"banks {first}-{first + 3} stand {[orient[n] for n in group]}, not MY R0 MY R0")
        if not boxes[group[0]][2] < boxes[group[1]][0]:
            problems.append(f"bank {first} and {first + 1} share no pin channel")
        if boxes[group[1]][2] != boxes[group[2]][0]:
            problems.append(f"banks {first + 1} and {first + 2} are not abutted back to back")
        if not boxes[group[2]][2] < boxes[group[3]][0]:
            problems.append(f"bank {first + 2} and {first + 3} share no pin channel")
    middle = (core[0] + core[2]) / 2
    if not all(boxes[n][2] <= middle for n in banks[:4]) or not all(boxes[n][0] >= middle for n in banks[4:]):
        problems.append("banks 0-3 are not all west and 4-7 not all east of the middle")
    for name in banks:
        if boxes[name][1] != core[1]:
            problems.append(f"{name} is not flush with the south core edge")
    if [orient[n] for n in buffers] != ["FN", "N"] or not boxes[buffers[0]][2] < boxes[buffers[1]][0]:
        problems.append("the fragment buffers are not a facing pair, MY then R0")
    for name in buffers:
        if boxes[name][3] != core[3]:
            problems.append(f"{name} is not flush with the north core edge")
    check.result("macro orientation and edges", not problems,
                 "; ".join(problems) or "8 banks flush south in facing pairs, 2 fragment buffers flush north")
    return [(n, boxes[n], placed.components[n]["halo"]) for n in banks + buffers]


def check_halos(check, placed, masters, macros):
    problems = []
    keepouts = []
    for name, box, halo in macros:
        if halo is None:
            problems.append(f"{name} has no halo")
            continue
        keepouts.append((name, (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])))
    inside = 0
    for name, component in placed.components.items():
        if component["place"] is None:
            problems.append(f"{name} is not placed")
            continue
        if masters[component["master"]]["class"].startswith("BLOCK"):
            continue
        box = box_of(component, masters, placed.units)
        for macro, keepout in keepouts:
            if box[0] < keepout[2] and box[2] > keepout[0] and box[1] < keepout[3] and box[3] > keepout[1]:
                inside += 1
                if inside <= 5:
                    problems.append(f"{name} lies in the keep-out of {macro}")
    if inside > 5:
        problems.append(f"{inside} cells in all lie in keep-outs")
    check.result("keep-outs", not problems, "; ".join(problems[:8]) or f"{len(keepouts)} macros with halos, no cell in them")


def check_pins(check, placed):
    problems = []
    for name, point in placed.pins.items():
        side = side_of(point, placed.die)
        if not name.startswith(SIDES[side]) or not SIDES[side]:
            problems.append(f"{name} on the {side} edge")
    if not placed.pins:
        problems.append("no placed pins")
    check.result("pin sides", not problems, "; ".join(problems[:8]) or f"{len(placed.pins)} pins, none east")


def check_chains(check, placed, masters):
    loads = {}
    for net, connections in placed.nets.items():
        loads[net] = connections
    pin_net = {}
    for net, connections in placed.nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    def master_of(instance):
        return placed.components[instance]["master"]

    def next_steps(net, depth=0):
        """Chain elements reached from a net through buffers and inverters (CKINVDC among them), which repair may put on a chain:
        scan flops, lockup latches or a scan output."""
        found = []
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("out", pin))
                continue
            master = master_of(instance)
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", instance))
            elif master.startswith("DLL") and pin == "D" and "lockup" in instance:
                found.append(("lockup", instance))
            elif master.startswith(("BUF", "INV", "CKINVDC")) and pin == "A" and depth < 8:
                found.extend(next_steps(pin_net.get((instance, "Y")), depth + 1))
        return found

    lengths = []
    problems = []
    for k in range(CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{k}]"))
        flops = []
        end = None
        while net is not None and end is None and len(flops) <= 100000:
            steps = next_steps(net)
            if len(steps) != 1:
                problems.append(f"chain {k} forks or stops after {len(flops)} flops ({len(steps)} ways on)")
                break
            kind, item = steps[0]
            if kind == "out":
                end = item
            elif kind == "lockup":
                net = pin_net.get((item, "Q"))
            else:
                flops.append(item)
                net = pin_net.get((item, "QN"))
        if end != f"scan_out[{k}]":
            problems.append(f"chain {k} ends at {end}")
        for flop in flops:
            if SYNCHRONIZER.search(flop):
                problems.append(f"chain {k} holds synchronizer flop {flop}")
        lengths.append(len(flops))
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"chains hold {min(lengths)} to {max(lengths)} flops")
    scan_flops = sum(1 for c in placed.components.values() if c["master"].startswith("SDFH"))
    if sum(lengths) != scan_flops:
        problems.append(f"chains hold {sum(lengths)} of {scan_flops} scan flops")
    check.result("scan chains", not problems, "; ".join(problems[:8]) or
                 f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {scan_flops} in all")


def check_layers(check, flow, limits):
    top = tomllib.load(open(limits, "rb"))["routing"]["top_layer"]
    found = []
    for path in sorted(glob.glob(os.path.join(flow, "*.tcl"))):
        for line in open(path):
            match = re.search(r"set_routing_layers\b.*-signal\s+(M\d)-(M\d)", line)
            if match:
                found.append((path, match.group(1), match.group(2)))
    problems = [f"{path} routes signals on {low} to {high}" for path, low, high in found
                if int(low[1:]) < 1 or high != top]
    if not found:
        problems.append("no set_routing_layers -signal in the flow")
    check.result("routing layers", not problems, "; ".join(problems) or
                 f"signals on {', '.join(sorted({f'{low}-{high}' for _, low, high in found}))}, top layer {top}")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage (core and rows)")
    parser.add_argument("--scan", required=True, help="DEF of the scan netlist before placement")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--flow", default="flow", help="folder of the layout scripts")
    parser.add_argument("--limits", default="signoff/mvi.limits.toml")
    parser.add_argument("--same-as", help="LEF view of an earlier release: the die and pins must equal it, "
                        "and the utilization is reported, not held")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--max-utilization", type=float,
                        help="with --same-as, the start (scan netlist and macros over the core) is held at or "
                        "below this percentage")
    args = parser.parse_args()

    check = Checker()
    masters = read_lef(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")) +
                       [os.path.join(args.platform, "lef", f"{name}.lef") for name in (BANK, BUFFER)])
    if not masters:
        print(f"FAIL  no cell LEF found under {args.platform}")
        return 1
    floorplan = Def(args.floorplan)
    scan = Def(args.scan)
    placed = Def(args.placed)
    placed.row_height = floorplan.row_height = round(masters_row_height(masters) * placed.units)
    unknown = {c["master"] for d in (scan, placed) for c in d.components.values()} - masters.keys()
    if unknown:
        print(f"FAIL  cells without LEF: {sorted(unknown)[:5]}")
        return 1
    core = check_utilization(check, floorplan, scan, masters, held=not args.same_as, ceiling=args.max_utilization)
    check_outline(check, placed)
    if args.same_as:
        check_same_as(check, placed, args.same_as)
    macros = check_macros(check, placed, masters, core)
    check_halos(check, placed, masters, macros)
    check_pins(check, placed)
    check_chains(check, placed, masters)
    check_layers(check, args.flow, args.limits)
    total = (8 + (args.max_utilization is not None)) if args.same_as else 7
    print(f"{total - check.failed} passed, {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
