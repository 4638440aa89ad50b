#!/usr/bin/env python3
"""How each register of the synthesized netlist holds its value: behind an enable's hold gate, as a set or clear
bit, or not at all. Gives the hold gates that clock gating would remove with their area, the units' area in the
scan netlist and the area that the planned starting utilization needs."""

import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import block_units  # noqa: E402

HOLD_GATE = re.compile(r"^(AO|AOI|OA|OAI)\d|^MUX|^MX")
SET_GATE = re.compile(r"^(OR|NOR)\d")
CLEAR_GATE = re.compile(r"^(AND|NAND)\d")
PASS = re.compile(r"^(INV|BUF)")
TIE = re.compile(r"^TIE")
CLASSES = {
    "a": "enable hold gate",
    "b": "set or clear bit",
    "c": "loads every cycle",
    "d": "other feedback",
    "k": "constant D",
}


def base(master):
    return master.split("_ASAP7")[0]


def read_registers(path):
    """RTL name of every kept register instance, from synthesis' register map."""
    names = {}
    with open(path) as stream:
        lines = [line for line in stream if not line.startswith("# generated-by")]
    reader = csv.DictReader(lines, delimiter="\t")
    fields = [field.lstrip("# ") for field in reader.fieldnames or []]
    reader.fieldnames = fields
    if not {"source", "fate", "instance"} <= set(fields):
        raise SystemExit(f"error: {path} lacks the columns source, fate and instance")
    for row in reader:
        if row["fate"] == "kept":
            names[row["instance"]] = row["source"]
    return names


def own_nets(netlist, register):
    """The register's output and the outputs of inverters and buffers on it."""
    own = set(netlist.outputs(register))
    for net in list(own):
        for cell, _ in netlist.loads.get(net, []):
            if cell != "PIN" and PASS.match(base(netlist.instances[cell])):
                own.update(netlist.outputs(cell))
    return own


def hold_condition(netlist, register, cell):
    """Nets that share the own output's term in a hold gate (pins A1, A2 form one term, B1, B2 the next):
    the hold enable of a mux, or the clear of a set bit."""
    own = own_nets(netlist, register)
    terms = collections.defaultdict(set)
    for pin, direction in netlist.masters[netlist.instances[cell]]["pins"].items():
        if direction != "OUTPUT" and (cell, pin) in netlist.pin_net:
            terms[pin[0]].add(netlist.pin_net[(cell, pin)])
    return frozenset(net for nets in terms.values() if nets & own for net in nets - own)


def flavour_of(register):
    """Kind of flop that synthesis inferred, from the suffix of the register's name."""
    suffix = register.rsplit("$", 1)[1].strip("_") if "$" in register else ""
    if suffix.startswith("DFFE"):
        return "enable"
    if suffix.startswith(("SDFFE", "SDFFCE")):
        return "enable, reset"
    return "no enable"


def classify(netlist, register):
    """Class of a register and its hold cell, if any."""
    first = set(netlist.outputs(register))
    own = own_nets(netlist, register)
    data = netlist.pin_net.get((register, "D"))
    driver = netlist.driver.get(data)
    if driver is None:
        return "k", None
    cell = driver[0]
    if cell == "PIN":
        return "c", None
    master = base(netlist.instances[cell])
    if TIE.match(master):
        return "k", None
    if block_units.SEQUENTIAL.match(master) or netlist.masters[netlist.instances[cell]]["class"].startswith("BLOCK"):
        return "c", None
    inputs = netlist.inputs(cell)
    if own & set(inputs):
        if HOLD_GATE.match(master):
            return "a", cell
        if SET_GATE.match(master) or CLEAR_GATE.match(master):
            return "b", cell
        return "d", cell
    for net in inputs:
        second = netlist.driver.get(net)
        if second and second[0] != "PIN" and first & set(netlist.inputs(second[0])) \
                and not block_units.SEQUENTIAL.match(netlist.instances[second[0]]):
            return "d", cell
    return "c", None


def read_rows(path):
    """Core box of a floorplan DEF from its rows, in DEF units, and the units per micron."""
    units = None
    rows = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x, y, x + count * step))
            elif line.startswith("COMPONENTS"):
                break
    if not rows or units is None:
        raise SystemExit(f"error: no ROW or UNITS line in {path}")
    return units, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist (flat Verilog)")
    parser.add_argument("--registers", required=True, help="synthesis' register map (mvi.registers.tsv)")
    parser.add_argument("--scan", required=True, help="DEF of the scan netlist before placement")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage (rows)")
    parser.add_argument("--utilization", type=float, default=62.0, help="planned starting utilization (%%)")
    parser.add_argument("--group-min", type=int, default=2,
                        help="smallest group of registers on one hold condition that gets a clock gate")
    parser.add_argument("--gate", default="ICGx1_ASAP7_75t_R", help="clock gate master for the area estimate")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--out", help="folder for the TSV tables")
    args = parser.parse_args()

    _, masters = block_units.platform_lef(args.platform)
    netlist = block_units.read_verilog(args.netlist, masters)
    rtl_names = read_registers(args.registers)
    registers = sorted(name for name, master in netlist.instances.items()
                       if block_units.SEQUENTIAL.match(master))
    unmapped = [name for name in registers if name not in rtl_names]
    stale = [name for name in rtl_names if name not in netlist.instances]
    if unmapped or stale:
        raise SystemExit(f"error: {len(unmapped)} registers of {args.netlist} are not in {args.registers} "
                         f"(such as {unmapped[:2]}), {len(stale)} kept there are not in the netlist ({stale[:2]})")
    _, sinks = block_units.clock_tree(netlist)

    # class of every register
    per_unit = collections.OrderedDict((unit, collections.Counter()) for unit in block_units.UNITS)
    per_group = collections.defaultdict(collections.Counter)
    group_unit = {}
    removable = collections.defaultdict(list)
    reset_removable = collections.defaultdict(list)
    passes = collections.defaultdict(list)
    held_cells = []
    conditions = collections.defaultdict(collections.Counter)
    plain_conditions = collections.defaultdict(collections.Counter)
    for register in registers:
        unit = block_units.unit_of(register)
        kind, cell = classify(netlist, register)
        group = re.sub(r"\[\d+\]", "", rtl_names[register])
        flavour = flavour_of(register)
        for counter in (per_unit[unit], per_group[group]):
            counter["registers"] += 1
            counter[kind] += 1
            counter["gated"] += sinks.get(register, ("", False))[1]
            if kind == "a":
                counter["a " + flavour] += 1
        per_group[group]["flavour " + (register.rsplit("$", 1)[1].strip("_") if "$" in register else "-")] += 1
        group_unit[group] = re.sub(r"\[\d+\]", "[*]", unit)
        if kind != "a":
            continue
        condition = hold_condition(netlist, register, cell)
        conditions[unit][condition] += 1
        if flavour == "enable":
            plain_conditions[unit][condition] += 1
        if netlist.loads.get(netlist.outputs(cell)[0], []) != [(register, "D")]:
            continue
        removable[unit].append(cell)
        held_cells.append((unit, condition, flavour, [cell]))
        if flavour != "enable":
            reset_removable[unit].append(cell)
        per_group[group]["removable"] += 1
        for net in set(netlist.inputs(cell)):
            driver = netlist.driver.get(net, ("PIN", ""))[0]
            if driver != "PIN" and PASS.match(base(netlist.instances[driver])) \
                    and set(netlist.inputs(driver)) & set(netlist.outputs(register)) \
                    and all(load == cell for load, _ in netlist.loads[net]):
                passes[unit].append(driver)
                held_cells[-1][3].append(driver)

    # the scan netlist: the same cells' area there and every unit's area
    scan = block_units.read_def(args.scan, masters)
    clock_cells, _ = block_units.clock_tree(scan)
    attribution = block_units.Attribution(scan, clock_cells).settle()
    scan_area = collections.Counter()
    for name, master in scan.instances.items():
        if attribution.how[name] != "physical":
            scan_area[attribution.unit[name] or "unattributed"] += block_units.area(masters, master)

    def netlist_area(cells):
        return sum(block_units.area(masters, netlist.instances[cell]) for cell in cells)

    def scan_netlist_area(cells):
        found = [cell for cell in cells if cell in scan.instances]
        return len(found), sum(block_units.area(masters, scan.instances[cell]) for cell in found)

    print(f"registers of {args.netlist} by how they hold (names from {args.registers})")
    print("  a: D from an AO/AOI/OA/OAI (or mux) cell that takes the register's own output, directly or through "
          "one inverter or buffer")
    print("  b: D from an OR/NOR (set) or AND/NAND (clear) cell that takes the own output")
    print("  c: no path from the own output into the D cone within two cells")
    print("  d: the own output reaches D within two cells through other logic (counters, toggles, state)")
    print("  k: D undriven or tied, a constant that layout ties off")
    print("  gated: the register's clock comes through a clock gate already")
    print("  a split by the flop that synthesis inferred: enable, enable with synchronous reset, no enable")
    print()
    print(f"  {'unit':28} {'regs':>6} {'a':>6} {'b':>4} {'c':>6} {'d':>5} {'k':>4} {'gated':>6} "
          f"{'a enable':>8} {'a en+rst':>8} {'a no en':>7}")
    total = collections.Counter()
    for unit, counts in per_unit.items():
        total.update(counts)
    for unit, counts in list(per_unit.items()) + [("all", total)]:
        if unit in (block_units.CLOCK_TREE, block_units.MEMORIES):
            continue
        print(f"  {unit:28} {counts['registers']:6d} {counts['a']:6d} {counts['b']:4d} {counts['c']:6d} "
              f"{counts['d']:5d} {counts['k']:4d} {counts['gated']:6d} {counts['a enable']:8d} "
              f"{counts['a enable, reset']:8d} {counts['a no enable']:7d}")

    print()
    print("hold gates that clock gating removes: a-cells whose output drives only that register's D, with the "
          "inverters or buffers that feed them only the own output")
    print(f"  area of each cell from the LEF, in {args.netlist} and for the same instances in {args.scan}")
    print("  other: the gates on flops not inferred as plain enable flops (synchronous reset, or no enable), "
          "where a smaller gate stays")
    print(f"  unit area: every cell of the unit in {args.scan} (flat cells by connectivity), macros apart")
    print(f"  {'unit':28} {'gates':>6} {'um2':>8} {'other':>6} {'um2':>7} {'scan um2':>8} {'inv/buf':>7} "
          f"{'um2':>6} {'unit um2':>9} {'share':>6}")
    unit_rows = []
    area_total = collections.Counter()
    for unit in block_units.UNITS:
        gates = removable[unit]
        found, in_scan = scan_netlist_area(gates)
        row = {"unit": unit, "registers": per_unit[unit]["registers"],
               **{key: per_unit[unit][key] for key in CLASSES}, "gated": per_unit[unit]["gated"],
               "a_enable": per_unit[unit]["a enable"], "a_enable_reset": per_unit[unit]["a enable, reset"],
               "a_no_enable": per_unit[unit]["a no enable"],
               "removable": len(gates), "removable_um2": netlist_area(gates),
               "removable_reset": len(reset_removable[unit]),
               "removable_reset_um2": netlist_area(reset_removable[unit]),
               "removable_scan_um2": in_scan, "removable_in_scan": found, "inv_buf": len(passes[unit]),
               "inv_buf_um2": netlist_area(passes[unit]), "unit_scan_um2": scan_area[unit]}
        unit_rows.append(row)
        for key, value in row.items():
            if key != "unit" and unit != block_units.MEMORIES:
                area_total[key] += value
    for row in unit_rows + [dict(area_total, unit="all")]:
        if row["unit"] == block_units.MEMORIES:
            continue
        share = 100 * (row["removable_scan_um2"] + row["inv_buf_um2"]) / row["unit_scan_um2"] \
            if row["unit_scan_um2"] else 0.0
        print(f"  {row['unit']:28} {row['removable']:6d} {row['removable_um2']:8.2f} {row['removable_reset']:6d} "
              f"{row['removable_reset_um2']:7.2f} {row['removable_scan_um2']:8.2f} {row['inv_buf']:7d} "
              f"{row['inv_buf_um2']:6.2f} {row['unit_scan_um2']:9.2f} {share:5.1f}%")
    total = area_total
    if total["removable_in_scan"] != total["removable"]:
        print(f"  {total['removable'] - total['removable_in_scan']} removable cells are not in the scan netlist "
              f"under their synthesis name")
    how = collections.Counter(attribution.how.values())
    print(f"  scan netlist cells by name {how['name']}, by connectivity "
          f"{how['output cone'] + how['input cone'] + how['input cone, tie']}, unattributed {how['unattributed']} "
          f"({scan_area['unattributed']:.2f} um2); the unit area of 'all' leaves out the macros "
          f"({scan_area[block_units.MEMORIES]:.2f} um2)")

    print()
    print("hold conditions of the a-registers (the nets that share the own output's term: a mux's hold enable "
          "or a set bit's clear) and the registers in groups of each size; synthesis may have copied an enable, "
          "so a group can be smaller than the RTL's")
    buckets = (("1", 1, 1), ("2-5", 2, 5), ("6-15", 6, 15), ("16-31", 16, 31), ("32+", 32, 10 ** 9))
    print(f"  {'unit':28} {'conditions':>10} " + " ".join(f"{label:>7}" for label, _, _ in buckets))
    for unit in block_units.UNITS:
        if not conditions[unit]:
            continue
        sizes = list(conditions[unit].values())
        print(f"  {unit:28} {len(sizes):10d} " + " ".join(
            f"{sum(size for size in sizes if low <= size <= high):7d}" for _, low, high in buckets))

    # register name groups
    groups = sorted(per_group)
    print()
    print(f"register groups (RTL name without indices) with the most enable-held registers, of {len(groups)}")
    print(f"  {'group':52} {'regs':>5} {'a':>5} {'b':>4} {'c':>5} {'d':>4} {'k':>4} {'gated':>5}  flavours")
    for group in sorted(groups, key=lambda g: -per_group[g]["a"])[:40]:
        counts = per_group[group]
        flavours = ", ".join(f"{key[8:]} {value}" for key, value in sorted(counts.items())
                             if key.startswith("flavour "))
        print(f"  {group[:52]:52} {counts['registers']:5d} {counts['a']:5d} {counts['b']:4d} {counts['c']:5d} "
              f"{counts['d']:4d} {counts['k']:4d} {counts['gated']:5d}  {flavours}")

    # area that the planned start needs, with the gates of hold conditions of group_min or more registers
    # removed and a clock gate added for each such condition
    units, rows = read_rows(args.floorplan)
    row_height = round(min(m["size"][1] for m in masters.values() if m["class"] == "CORE") * units)
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    cells = macros = 0.0
    for name, master in scan.instances.items():
        kind = masters[master]["class"]
        if "WELLTAP" in kind or "ENDCAP" in kind:
            continue
        if kind.startswith("BLOCK"):
            macros += block_units.area(masters, master)
        else:
            cells += block_units.area(masters, master)
    needed = args.utilization / 100 * core_area - macros
    print()
    print(f"starting utilization, cells of {args.scan} and core of {args.floorplan} (taps and endcaps left out)")
    print(f"  core {(core[2] - core[0]) / units:.3f} x {(core[3] - core[1]) / units:.3f} um = {core_area:.2f} um2")
    print(f"  cells {cells:.2f} um2 + macros {macros:.2f} um2 = {cells + macros:.2f} um2, "
          f"{100 * (cells + macros) / core_area:.2f}%")
    print(f"  at {args.utilization:.1f}% the cells may take {needed:.2f} um2: {cells - needed:.2f} um2 "
          f"({100 * (cells - needed) / cells:.2f}% of the cell area) must go")
    gate_area = block_units.area(masters, args.gate)
    print(f"  clock gates ({args.gate}, {gate_area:.4f} um2) on the hold conditions of {args.group_min} or more "
          f"registers, whose removable hold gates and inverters go; a flop with a synchronous reset keeps a "
          f"reset gate, so the first line is an upper bound")
    for label, held in (("all, upper bound", conditions), ("plain enable only", plain_conditions)):
        gates = sum(1 for unit in block_units.UNITS for size in held[unit].values() if size >= args.group_min)
        saved = sum(netlist_area(removed) for unit, condition, flavour, removed in held_cells
                    if held[unit][condition] >= args.group_min and (held is conditions or flavour == "enable"))
        after = cells + macros - saved + gates * gate_area
        print(f"  {label:18} {gates:4d} gates {gates * gate_area:7.2f} um2, removed {saved:8.2f} um2: "
              f"{100 * after / core_area:6.2f}% at the start, {saved - gates * gate_area:8.2f} um2 net against "
              f"{cells - needed:.2f} um2 needed")

    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "register_holds_units.tsv"), "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=list(unit_rows[0]), delimiter="\t", lineterminator="\n")
            writer.writeheader()
            writer.writerows(unit_rows)
        with open(os.path.join(args.out, "register_holds_groups.tsv"), "w", newline="") as stream:
            writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
            writer.writerow(["unit", "group", "registers", *CLASSES, "gated", "removable", "flavours"])
            for group in groups:
                counts = per_group[group]
                writer.writerow([group_unit[group], group, counts["registers"], *(counts[k] for k in CLASSES),
                                 counts["gated"], counts["removable"],
                                 " ".join(f"{key[8:]}:{value}" for key, value in sorted(counts.items())
                                          if key.startswith("flavour "))])
    return 0


if __name__ == "__main__":
    sys.exit(main())
