#!/usr/bin/env python3
import argparse
import sys


class Malformed(Exception):
    pass


def count(text, line_number, what):
    if not text.isdigit():
        raise Malformed(f"line {line_number}: {what} '{text}' is not a count")
    return int(text)


def read_probe(path):
    with open(path) as stream:
        lines = stream.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        raise Malformed("the last line is not complete")
    if not lines:
        raise Malformed("the file is empty")

    # header
    words = lines[0].split()
    if len(words) != 2 or words[0] != "gates":
        raise Malformed("line 1: expected 'gates N'")
    expected_gates = count(words[1], 1, "gate count")

    # gates, then groups, then the cycle count
    gates = []
    groups = {}
    cycles = None
    names = set()
    for line_number, line in enumerate(lines[1:], start=2):
        if cycles is not None:
            raise Malformed(f"line {line_number}: text after the cycle count")
        words = line.split()
        if not words:
            raise Malformed(f"line {line_number}: empty line")
        if words[0] == "gate":
            if groups:
                raise Malformed(f"line {line_number}: gate line after the group lines")
            if len(words) != 8:
                raise Malformed(f"line {line_number}: a gate line has 8 fields, not {len(words)}")
            group, name = words[1], words[2]
            if (group, name) in names:
                raise Malformed(f"line {line_number}: gate {group} {name} given twice")
            names.add((group, name))
            flops, loads, changes, unloaded, unknown = (
                count(text, line_number, field)
                for text, field in zip(words[3:], ("flops", "loads", "changes", "unloaded", "unknown")))
            if flops == 0:
                raise Malformed(f"line {line_number}: gate {group} {name} has no flops")
            gates.append(dict(group=group, name=name, flops=flops, loads=loads, changes=changes,
                              unloaded=unloaded, unknown=unknown, line=line_number))
        elif words[0] == "group":
            if len(words) != 4:
                raise Malformed(f"line {line_number}: a group line has 4 fields, not {len(words)}")
            if words[1] in groups:
                raise Malformed(f"line {line_number}: group {words[1]} given twice")
            groups[words[1]] = (count(words[2], line_number, "loads"), count(words[3], line_number, "changes"))
        elif words[0] == "cycles":
            if len(words) != 2:
                raise Malformed(f"line {line_number}: expected 'cycles N'")
            cycles = count(words[1], line_number, "cycle count")
        else:
            raise Malformed(f"line {line_number}: unknown record '{words[0]}'")

    # completeness
    if cycles is None:
        raise Malformed("no cycle count at the end (truncated output)")
    if cycles == 0:
        raise Malformed("the run has no cycles after reset")
    if len(gates) != expected_gates:
        raise Malformed(f"{len(gates)} gate lines where the header gives {expected_gates}")
    gate_groups = list(dict.fromkeys(gate["group"] for gate in gates))
    if sorted(gate_groups) != sorted(groups):
        raise Malformed(f"group lines {sorted(groups)} do not match the gates' groups {sorted(gate_groups)}")

    # consistency
    for gate in gates:
        where = f"line {gate['line']}: gate {gate['group']} {gate['name']}"
        if gate["loads"] > cycles or gate["changes"] > cycles:
            raise Malformed(f"{where} counts more than {cycles} cycles")
        if gate["unloaded"]:
            raise Malformed(f"{where} changed in {gate['unloaded']} cycles without its enable, "
                            f"so the enable is not the register's")
        if gate["unknown"]:
            raise Malformed(f"{where} had an unknown enable in {gate['unknown']} cycles")
    for group, (any_loads, any_changes) in groups.items():
        members = [gate for gate in gates if gate["group"] == group]
        loads = [gate["loads"] for gate in members]
        if not max(loads) <= any_loads <= min(cycles, sum(loads)):
            raise Malformed(f"group {group}: {any_loads} cycles with a load do not fit its gates' loads")
        if not max(gate["changes"] for gate in members) <= any_changes <= sum(gate["changes"] for gate in members):
            raise Malformed(f"group {group}: {any_changes} cycles with a change do not fit its gates' changes")

    return gate_groups, gates, groups, cycles


def percent(value):
    return f"{100.0 * value:.2f}%"


def summarize(gate_groups, gates, groups, cycles):
    header = ("group", "gates", "flops/gate", "flops", "mean load", "highest gate", "highest load",
              "mean change", "any load", "any change", "saved")
    rows = []
    total_flops = 0
    total_saved = 0.0
    for group in gate_groups:
        members = [gate for gate in gates if gate["group"] == group]
        flops = sum(gate["flops"] for gate in members)
        sizes = sorted({gate["flops"] for gate in members})
        highest = max(members, key=lambda gate: gate["loads"])
        saved = sum(gate["flops"] * (1.0 - gate["loads"] / cycles) for gate in members)
        any_loads, any_changes = groups[group]
        rows.append((
            group,
            str(len(members)),
            str(sizes[0]) if len(sizes) == 1 else f"{sizes[0]}-{sizes[-1]}",
            str(flops),
            percent(sum(gate["loads"] for gate in members) / len(members) / cycles),
            highest["name"],
            percent(highest["loads"] / cycles),
            percent(sum(gate["changes"] for gate in members) / len(members) / cycles),
            percent(any_loads / cycles),
            percent(any_changes / cycles),
            percent(saved / flops),
        ))
        total_flops += flops
        total_saved += saved
    rows.append(("all", str(len(gates)), "", str(total_flops), "", "", "", "", "", "",
                 percent(total_saved / total_flops)))

    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = [f"load rates over {cycles} cycles after reset"]
    for row in [header] + rows:
        cells = [text.ljust(width) if column in (0, 5) else text.rjust(width)
                 for column, (text, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="table of the clock-gating candidates' load rates")
    parser.add_argument("probe", help="output of the load probe")
    arguments = parser.parse_args()
    try:
        table = summarize(*read_probe(arguments.probe))
    except (Malformed, OSError) as error:
        print(f"summarize: {arguments.probe}: {error}", file=sys.stderr)
        return 1
    print(table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
