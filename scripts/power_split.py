#!/usr/bin/env python3
"""Standard-cell power of turtledove_hdr by group and by unit, from the per-instance tables of the power measurement."""

import argparse
import collections
import os
import re
import sys

from count_cells import UNITS, unit_of

FLOP = re.compile(r"sg13g2_(sdfrbpq|dfrbpq?)_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
CLOCK_NAME = re.compile(r"(clkbuf_\S+|pix_clk_trunk_\d+|sram_clock\d*)$")
REPAIR = re.compile(r"(rebuffer|fanout|load_slew|split|wire|max_length|remap|clone)\d+$")
HOLD = re.compile(r"hold\d+$")
ANONYMOUS = re.compile(r"_\d+_$")

GROUPS = ["clock network", "flops", "combinational logic of synthesis", "repair buffers", "hold buffers", "rest"]
SHORT = {"clock network": "Clock", "flops": "Flops", "combinational logic of synthesis": "Logic",
         "repair buffers": "Repair", "hold buffers": "Hold", "rest": "Rest"}

# kinds of the rest, by name or master
REST_KINDS = [
    ("port buffers", r"(input|output)\d+$", None),
    ("SRAM tie cells", r"sram_tie_\d+$", None),
    ("SRAM read-data buffers", r"sram_read_\d+$", None),
    ("scan output buffers and gates", r"(scan_output_\d+|scan_gate_scan_out_\d+)$", None),
    ("spare cells", r"spare_\S+$", None),
    ("antenna diodes", None, r"sg13g2_antennanp$"),
    ("tie cells", None, r"sg13g2_tie(hi|lo)$"),
    ("fill and decap cells", None, r"sg13g2_(fill|decap)_\d+$"),
    ("other", None, None),
]
REPORT_GROUPS = ["Sequential", "Combinational", "Clock"]
UNASSIGNED = "not assigned, drives only ports or unloaded nets"
NO_OUTPUT = "cells without outputs (fill, decap, antenna)"


def read_instances(path):
    """The measurement's table: name -> master, report group, clock output and the four powers in watts."""
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "master", "group", "clock_output", "internal", "switching", "leakage", "total"]:
            raise SystemExit(f"{path}: unexpected header {header}")
        for line in handle:
            name, master, group, clock_output, *powers = line.rstrip("\n").split("\t")
            rows[name] = (master, group, clock_output == "1", [float(value) for value in powers])
    return rows


def read_report(path):
    """Rows of a power report: group -> internal, switching, leakage, total in watts."""
    groups = {}
    for line in open(path):
        match = re.match(r"(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
    missing = {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"} - set(groups)
    if missing:
        raise SystemExit(f"{path}: no row for {', '.join(sorted(missing))}")
    return groups


def read_synthesized(path):
    """Instance names of the synthesized netlist."""
    names = set()
    for match in re.finditer(r"^  (\S+) (\\\S+ |\S+) ?\(", open(path).read(), re.M):
        master, name = match.groups()
        if master not in ("input", "output", "inout", "wire", "assign", "module"):
            names.add(name.strip().lstrip("\\"))
    return names


def read_outputs(lef_files):
    """Output pins of each master in the LEF files."""
    outputs = collections.defaultdict(set)
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT" and macro and pin:
                outputs[macro].add(pin)
    return outputs


def read_connectivity(def_file, masters, outputs):
    """Load instances of each instance's output nets in the DEF; a port as None."""
    text = open(def_file).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    loads = collections.defaultdict(list)
    for statement in text[start:end].split(";"):
        head = statement.split("+", 1)[0]
        terminals = [(instance.replace("\\", ""), pin.replace("\\", ""))
                     for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        drivers = [instance for instance, pin in terminals
                   if instance != "PIN" and pin in outputs.get(masters.get(instance), ())]
        sinks = [None if instance == "PIN" else instance for instance, pin in terminals
                 if instance == "PIN" or instance not in drivers]
        for driver in drivers:
            loads[driver].extend(sinks)
    return loads


def group_of(name, master, clock_output, synthesized):
    if CLOCK_NAME.match(name) or CLOCK_GATE.match(master) or (clock_output and not FLOP.match(master)):
        return "clock network"
    if FLOP.match(master):
        return "flops"
    if HOLD.match(name):
        return "hold buffers"
    if REPAIR.match(name):
        return "repair buffers"
    if name in synthesized:
        return "combinational logic of synthesis"
    return "rest"


def rest_kind(name, master):
    for label, name_pattern, master_pattern in REST_KINDS:
        if name_pattern and re.match(name_pattern, name) or master_pattern and re.match(master_pattern, master):
            return label
    return "other"


def assign_units(names, synthesized, loads, outputs, masters, scope=""):
    """Unit of each instance: its path prefix where it has one, else the unit most of its loads have."""
    # the units stand under the core's instance where the top wraps it
    units = [(label, [scope + path if path else path for path in paths]) for label, paths in UNITS]
    prefixes = [prefix for _, paths in units for prefix in paths]
    owner = {prefix: label for label, paths in units for prefix in paths}
    order = {label: index for index, (label, _) in enumerate(UNITS)}
    unit = {}
    for name in names:
        if name in synthesized and not ANONYMOUS.match(name):
            unit[name] = owner[unit_of(name, prefixes)]
        elif not outputs.get(masters[name]):
            unit[name] = NO_OUTPUT

    # depth first through the loads, so that a chain of buffers takes the unit of its far end
    for start in names:
        if start in unit:
            continue
        stack = [(start, iter(loads.get(start, ())))]
        open_nodes = {start}
        while stack:
            node, pending = stack[-1]
            for load in pending:
                if load is not None and load not in unit and load not in open_nodes:
                    stack.append((load, iter(loads.get(load, ()))))
                    open_nodes.add(load)
                    break
            else:
                stack.pop()
                open_nodes.discard(node)
                votes = collections.Counter(unit.get(load) for load in loads.get(node, ()))
                votes.pop(None, None)
                votes.pop(UNASSIGNED, None)
                votes.pop(NO_OUTPUT, None)
                if votes:
                    unit[node] = max(votes, key=lambda label: (votes[label], -order[label]))
                else:
                    unit[node] = UNASSIGNED
    return unit


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def share(value, total):
    return f"{100.0 * value / total:.1f}" if total else "-"


def rst(rows):
    """A simple reStructuredText table, numbers right-aligned."""
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    numeric = [all(re.fullmatch(r"-?[\d,.]+|-", str(row[column])) for row in rows[1:])
               for column in range(len(widths))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        cells = [str(value).rjust(width) if numeric[column] and index else str(value).ljust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="folder of the power reports and their instance tables")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--windows", nargs="+", default=["full", "partial", "idle"])
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF that was measured")
    parser.add_argument("--synth", required=True, help="the synthesized netlist of the same RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--table", help="instance table to read in place of the first window's, for a test")
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--scope", default="", help="instance path of the core that holds the units, with its dot")
    arguments = parser.parse_args()
    suffix = "" if arguments.corner == "typical" else f"_{arguments.corner}"
    tolerance = 1e-3
    status = 0

    synthesized = read_synthesized(arguments.synth)
    outputs = read_outputs(arguments.lef)
    windows = {}
    for index, window in enumerate(arguments.windows):
        path = os.path.join(arguments.results, f"power_{window}{suffix}.tsv")
        if index == 0 and arguments.table:
            path = arguments.table
        windows[window] = (read_instances(path), read_report(os.path.join(arguments.results, f"power_{window}{suffix}.rpt")))

    # classes and units from the first window's table, checked against the others
    first = windows[arguments.windows[0]][0]
    masters = {name: row[0] for name, row in first.items()}
    for window, (rows, _) in windows.items():
        if set(rows) != set(first):
            print(f"FAIL: the {window} table holds other instances than the {arguments.windows[0]} table")
            status = 1
    loads = read_connectivity(arguments.def_file, masters, outputs)
    standard = [name for name, row in first.items() if row[1] != "Macro"]
    group = {name: group_of(name, masters[name], first[name][2], synthesized) for name in standard}
    unit = assign_units(standard, synthesized, loads, outputs, masters, arguments.scope)
    by_path = sum(1 for name in standard if name in synthesized and not ANONYMOUS.match(name))
    unassigned = sum(1 for name in standard if unit[name] == UNASSIGNED)
    without = sum(1 for name in standard if unit[name] == NO_OUTPUT)
    print(f"{len(standard):,} standard cells: {by_path:,} go to a unit by instance path, "
          f"{len(standard) - by_path - unassigned - without:,} by their loads, {unassigned:,} drive only ports "
          f"or unloaded nets, {without:,} have no outputs. A cell without a unit's path (an unnamed cell of "
          f"synthesis or one that the layout added) takes the unit of most of its loads, followed through "
          f"further unnamed cells, with a tie going to the unit listed first.\n")

    for window, (rows, report) in windows.items():
        measured = report["Total"][3] - report["Macro"][3] - report["Pad"][3]
        print(f"{window} window, {arguments.corner} corner: standard-cell power {measured * 1e3:.3f} mW\n")

        sums = collections.defaultdict(lambda: [0.0] * 4)
        counts = collections.Counter()
        for name in standard:
            if name not in rows:
                continue
            counts[group[name]] += 1
            for column, value in enumerate(rows[name][3]):
                sums[group[name]][column] += value
        output = [["Group", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share %"]]
        for label in GROUPS:
            output.append([label, f"{counts[label]:,}"] + [milliwatts(value) for value in sums[label]]
                          + [share(sums[label][3], measured)])
        total = sum(sums[label][3] for label in GROUPS)
        output.append(["sum", f"{sum(counts.values()):,}"]
                      + [milliwatts(sum(sums[label][column] for label in GROUPS)) for column in range(4)]
                      + [share(total, measured)])
        print(rst(output))
        if abs(total - measured) > tolerance * measured:
            print(f"FAIL: the groups sum to {total * 1e3:.3f} mW, the report gives {measured * 1e3:.3f} mW")
            status = 1

        rest = collections.defaultdict(lambda: [0, 0.0])
        for name in standard:
            if name in rows and group[name] == "rest":
                kind = rest_kind(name, masters[name])
                rest[kind][0] += 1
                rest[kind][1] += rows[name][3][3]
        output = [["Rest by kind", "Cells", "Total mW"]]
        for label, _, _ in REST_KINDS:
            if rest[label][0]:
                output.append([label, f"{rest[label][0]:,}", milliwatts(rest[label][1])])
        print()
        print(rst(output))

        # the report counts a cell as Clock when all of its outputs are clock nets, cells without outputs too
        report_sums = collections.defaultdict(float)
        for name in standard:
            if name in rows:
                report_sums[rows[name][1]] += rows[name][3][3]
        for label in REPORT_GROUPS:
            if abs(report_sums[label] - report[label][3]) > tolerance * max(report[label][3], 1e-9):
                print(f"FAIL: the {label} cells of the table sum to {report_sums[label] * 1e3:.3f} mW, "
                      f"the report gives {report[label][3] * 1e3:.3f} mW")
                status = 1
        network = sum(rows[name][3][3] for name in standard if name in rows and group[name] == "clock network")
        elsewhere = collections.defaultdict(float)
        extra = collections.defaultdict(float)
        for name in standard:
            if name not in rows:
                continue
            in_network = group[name] == "clock network"
            in_report = rows[name][1] == "Clock"
            if in_network and not in_report:
                elsewhere[rows[name][1]] += rows[name][3][3]
            elif in_report and not in_network:
                extra[group[name] if group[name] != "rest" else rest_kind(name, masters[name])] += rows[name][3][3]
        terms = "".join(f" - {value * 1e3:.3f} (counted as {label})" for label, value in sorted(elsewhere.items()))
        terms += "".join(f" + {value * 1e3:.3f} ({label})" for label, value in sorted(extra.items(), key=lambda item: -item[1]))
        print()
        print(f"report Clock {report['Clock'][3] * 1e3:.3f} mW = clock network {network * 1e3:.3f}{terms}; "
              f"report Clock + Sequential {report['Sequential'][3] * 1e3:.3f} + Combinational "
              f"{report['Combinational'][3] * 1e3:.3f} = {(report['Clock'][3] + report['Sequential'][3] + report['Combinational'][3]) * 1e3:.3f} mW"
              f" of standard-cell power {measured * 1e3:.3f} mW\n")

        unit_sums = collections.defaultdict(lambda: collections.defaultdict(float))
        unit_counts = collections.Counter()
        for name in standard:
            if name in rows:
                unit_sums[unit[name]][group[name]] += rows[name][3][3]
                unit_counts[unit[name]] += 1
        output = [["Unit", "Cells"] + [f"{SHORT[label]} mW" for label in GROUPS] + ["Total mW", "Share %"]]
        unit_total = 0.0
        for label in [label for label, _ in UNITS] + [UNASSIGNED, NO_OUTPUT]:
            row_total = sum(unit_sums[label].values())
            unit_total += row_total
            output.append([label, f"{unit_counts[label]:,}"] + [milliwatts(unit_sums[label][group_label]) for group_label in GROUPS]
                          + [milliwatts(row_total), share(row_total, measured)])
        output.append(["sum", f"{sum(unit_counts.values()):,}"]
                      + [milliwatts(sum(unit_sums[label][group_label] for label in unit_sums)) for group_label in GROUPS]
                      + [milliwatts(unit_total), share(unit_total, measured)])
        print(rst(output))
        if abs(unit_total - measured) > tolerance * measured:
            print(f"FAIL: the units sum to {unit_total * 1e3:.3f} mW, the report gives {measured * 1e3:.3f} mW")
            status = 1
        print()

    # the first window's highest cells and register groups
    window = arguments.windows[0]
    rows = windows[window][0]
    ranked = sorted((name for name in standard if name in rows), key=lambda name: -rows[name][3][3])
    output = [["Instance", "Master", "Group", "Unit", "Total mW"]]
    for name in ranked[:arguments.top]:
        output.append([name, masters[name], group[name], unit[name], f"{rows[name][3][3] * 1e3:.4f}"])
    print(f"highest {arguments.top} instances, {window} window\n")
    print(rst(output))
    print()

    bundles = collections.defaultdict(lambda: [0, 0.0, set(), set()])
    for name in standard:
        if name not in rows:
            continue
        if name in synthesized and not ANONYMOUS.match(name):
            key = (re.sub(r"\$_\w+_$", "", re.sub(r"\[\d+\]", "[*]", name)), None)
        else:
            key = (re.sub(r"\d+", "*", name), unit[name])
        bundle = bundles[key]
        bundle[0] += 1
        bundle[1] += rows[name][3][3]
        bundle[2].add(group[name])
        bundle[3].add(unit[name])
    output = [["Instance group", "Cells", "Group", "Unit", "Total mW"]]
    for key, (count, power, groups, units) in sorted(bundles.items(), key=lambda item: -item[1][1])[:arguments.top]:
        output.append([key[0], f"{count:,}", ", ".join(sorted(groups)),
                       next(iter(units)) if len(units) == 1 else f"{len(units)} units", milliwatts(power)])
    print(f"highest {arguments.top} instance groups, {window} window (bit indices joined, unnamed cells by name pattern and unit)\n")
    print(rst(output))
    print()

    # clock tree buffers by master, in every window
    output = [["Clock cells", "Master", "Cells"] + [f"{window} mW" for window in windows]]
    kinds = [("clock tree buffers", r"clkbuf_"), ("clock trunk buffers", r"pix_clk_trunk_\d+$"),
             ("SRAM clock buffers", r"sram_clock\d*$"), ("clock gates", None)]
    for label, pattern in kinds:
        members = collections.defaultdict(list)
        for name in standard:
            if group[name] != "clock network":
                continue
            if pattern and re.match(pattern, name) or not pattern and CLOCK_GATE.match(masters[name]):
                members[masters[name]].append(name)
        for master in sorted(members, key=lambda item: (len(item), item)):
            output.append([label, master, f"{len(members[master]):,}"]
                          + [milliwatts(sum(rows[name][3][3] for name in members[master] if name in rows))
                             for rows, _ in windows.values()])
    others = [name for name in standard if group[name] == "clock network" and not CLOCK_NAME.match(name)
              and not CLOCK_GATE.match(masters[name])]
    if others:
        output.append(["other cells driving clock nets", ", ".join(sorted({masters[name] for name in others})),
                       f"{len(others):,}"]
                      + [milliwatts(sum(rows[name][3][3] for name in others if name in rows)) for rows, _ in windows.values()])
    print(rst(output))

    if status:
        print("\nPOWER SPLIT FAIL")
    else:
        print("\nPOWER SPLIT PASS")
    return status


if __name__ == "__main__":
    sys.exit(main())
