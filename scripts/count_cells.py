#!/usr/bin/env python3
"""Cells and flops of the design by unit, and what the layout adds to them."""

import argparse
import collections
import json
import re
import sys

FLOP = re.compile(r"sg13g2_s?dfrbpq_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
MACRO = re.compile(r"RM_IHPSG13_")
FILL = re.compile(r"sg13g2_(fill|decap)_\d+$")
PASSING = re.compile(r"sg13g2_(buf|inv)_\d+$")

# units in the order of the table, each with the instance paths it holds
UNITS = [
    ("register file, banks and tables", ["u_reg_file"]),
    ("write-back FIFO and DRAM writer", ["u_writer"]),
    ("output queue", ["u_output"]),
    ("row-cache word queues and SRAM wrappers", ["u_row_cache"]),
    ("lane 0, code path", ["gen_lane[0].u_code"]),
    ("lane 0, code path gain stage", ["gen_lane[0].u_code.gain"]),
    ("lane 0, blend path", ["gen_lane[0].u_blend"]),
    ("lane 0, blend path gain stage", ["gen_lane[0].u_blend.gain"]),
    ("lane 1, code path", ["gen_lane[1].u_code"]),
    ("lane 1, code path gain stage", ["gen_lane[1].u_code.gain"]),
    ("lane 1, blend path", ["gen_lane[1].u_blend"]),
    ("lane 1, blend path gain stage", ["gen_lane[1].u_blend.gain"]),
    ("motion window", ["u_window"]),
    ("result packing", ["u_result"]),
    ("DRAM reader", ["u_reader"]),
    ("input stage and frame control", ["u_input", "u_control"]),
    ("register port and reset synchronizers", ["u_reg_port", "u_reset_pix", "u_reset_cfg"]),
    ("top level", [""]),
]

# layout cells by the names that the flow scripts and the layout tool give them
LAYOUT_KINDS = [
    ("tie cells at SRAM inputs", r"sram_tie_\d+$"),
    ("buffers at SRAM read-data pins", r"sram_read_\d+$"),
    ("port buffers", r"(input|output)\d+$"),
    ("scan output buffers and gates", r"(scan_output_\d+|scan_gate_scan_out_\d+)$"),
    ("tie cells of the constant nets", r"control_tie_\d+_\d+$"),
    ("buffers of the scan-enable tree", r"control_tree_\S+$"),
    ("spare cells", r"spare_\w+_(nand2|nor2|inv|mux2|a21o|buf2|buf8|flop)_\d+$"),
    ("tie cells of the spare cells", r"spare_\w+_tie(lo|hi)_\d+$"),
    ("clock tree buffers", r"clkbuf_\S+$"),
    ("clock trunk buffers", r"pix_clk_trunk_\d+$"),
    ("SRAM clock buffers", r"sram_clock\d*$"),
    ("timing and electrical repair", r"(rebuffer|fanout|load_slew|split|wire|max_length|remap|clone)\d+$"),
    ("hold repair", r"hold\d+$"),
    ("antenna diodes", r"ANTENNA_\d+$"),
    ("tie cells split by the repair, one a load", None),
]


def read_modules(path):
    """Modules of a structural netlist: name -> list of (master, instance, pins)."""
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
        cells = []
        for cell in re.finditer(r"^  (\S+) (\\\S+ |\S+) ?\((.*?)\);", match.group(2), re.S | re.M):
            master, name, connections = cell.groups()
            if master in ("input", "output", "inout", "wire", "assign"):
                continue
            name = name.strip()
            if name.startswith("\\"):
                name = name[1:]
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(((?:[^()]|\{[^}]*\})*)\)", connections)}
            cells.append((master, name, pins))
        modules[match.group(1)] = cells
    return modules


def flatten(modules, module, prefix, found):
    """Library cells under an instance path, as (path, master) pairs."""
    for master, name, _ in modules[module]:
        path = f"{prefix}.{name}" if prefix else name
        if master in modules:
            flatten(modules, master, path, found)
        else:
            found.append((path, master))
    return found


def unit_of(path, prefixes):
    best = ""
    for prefix in prefixes:
        if prefix and (path == prefix or path.startswith(prefix + ".")) and len(prefix) > len(best):
            best = prefix
    return best


def count_units(units_netlist, flat_netlist, top, scope):
    hierarchical = read_modules(units_netlist)
    cells = flatten(hierarchical, top, "", [])
    flat = [(name, master) for master, name, _ in read_modules(flat_netlist)[top]]

    # the units stand under the core's instance, the rest counts as top level
    units = [(label, [scope + path if path else path for path in paths]) for label, paths in UNITS]
    prefixes = [prefix for _, paths in units for prefix in paths]
    rows = collections.OrderedDict((label, collections.Counter()) for label, _ in units)
    owner = {prefix: label for label, paths in units for prefix in paths}
    for path, master in cells:
        if MACRO.match(master):
            continue
        row = rows[owner[unit_of(path, prefixes)]]
        row["cells"] += 1
        row["flops"] += bool(FLOP.match(master))
        row["gates"] += bool(CLOCK_GATE.match(master))

    # flops keep their names in the flat netlist, so each unit's count is checked there
    flat_flops = collections.Counter()
    for name, master in flat:
        if FLOP.match(master):
            flat_flops[owner[unit_of(name, prefixes)]] += 1
    faults = [label for label in rows if rows[label]["flops"] != flat_flops[label]]

    kept_types = collections.Counter(master for _, master in cells if not MACRO.match(master))
    flat_types = collections.Counter(master for _, master in flat if not MACRO.match(master))
    difference = {master: kept_types[master] - flat_types[master]
                  for master in set(kept_types) | set(flat_types) if kept_types[master] != flat_types[master]}
    return rows, sum(flat_types.values()), sum(v for k, v in flat_types.items() if FLOP.match(k)), difference, faults


def read_components(def_file):
    components = []
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                components.append((words[1].replace("\\", ""), words[2]))
    return components


def count_layout(def_file, flat_netlist, top):
    synthesized = {name: master for master, name, _ in read_modules(flat_netlist)[top]}
    components = read_components(def_file)
    present = set()
    added = collections.Counter()
    fill = macros = 0
    for name, master in components:
        if FILL.match(master):
            fill += 1
        elif MACRO.match(master):
            macros += 1
        elif name in synthesized:
            present.add(name)
        else:
            kind = next((label for label, pattern in LAYOUT_KINDS if pattern and re.match(pattern, name)), "other")
            if kind == "other" and re.match(r"sg13g2_tie(hi|lo)$", master) and re.search(r"_\d+$", name):
                kind = "tie cells split by the repair, one a load"
            added[kind] += 1
    gone = [name for name, master in synthesized.items() if not MACRO.match(master) and name not in present]
    placed = len(components) - fill - macros
    return {
        "synthesized": sum(1 for master in synthesized.values() if not MACRO.match(master)),
        "removed": len(gone),
        "added": added,
        "placed": placed,
        "fill": fill,
        "macros": macros,
    }


def table(rows, widths):
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        cells = [str(value).ljust(width) if column == 0 else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return f"{value:,}" if value >= 0 else f"-{-value:,}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--units", required=True, help="netlist synthesized with its modules kept")
    parser.add_argument("--flat", required=True, help="the flow's synthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    parser.add_argument("--layout-flat", help="the synthesized netlist that the DEF was laid out from, if not --flat")
    parser.add_argument("--report", help="the sign-off report, whose placed_cells must agree")
    parser.add_argument("--top", default="turtledove_hdr", help="the top module of both netlists")
    parser.add_argument("--scope", default="", help="the instance path of the units, such as u_core.")
    arguments = parser.parse_args()
    status = 0

    rows, flat_cells, flat_flops, difference, faults = count_units(arguments.units, arguments.flat, arguments.top,
                                                                   arguments.scope)
    kept_cells = sum(row["cells"] for row in rows.values())
    output = [["Unit", "Cells", "Flops", "Gates"]]
    for label, row in rows.items():
        output.append([label, number(row["cells"]), number(row["flops"]), number(row["gates"])])
    border = kept_cells - flat_cells
    output.append(["buffers built only with kept modules", number(-border), "", ""])
    output.append(["flat synthesis", number(flat_cells), number(flat_flops),
                   number(sum(row["gates"] for row in rows.values()))])
    print(table(output, [40, 7, 6, 5]))
    print()
    print("cell types that differ from the flat netlist: "
          + (", ".join(f"{master} {number(count)}" for master, count in sorted(difference.items())) or "none"))
    if any(not PASSING.match(master) for master in difference):
        print("FAIL: the counting synthesis differs from the flat one in more than buffers and inverters")
        status = 1
    for label in faults:
        print(f"FAIL: {label}: flops differ from the names in the flat netlist")
        status = 1

    layout = count_layout(arguments.def_file, arguments.layout_flat or arguments.flat, arguments.top)
    print()
    output = [["Layout step", "Cells"], ["synthesized standard cells", number(layout["synthesized"])],
              ["synthesized cells removed or replaced by repair", number(-layout["removed"])]]
    for label, _ in LAYOUT_KINDS + [("other", None)]:
        if layout["added"][label] or label != "other":
            output.append([label, number(layout["added"][label])])
    total = layout["synthesized"] - layout["removed"] + sum(layout["added"].values())
    output.append(["placed cells", number(total)])
    print(table(output, [48, 7]))
    print(f"\nnot counted: {number(layout['fill'])} fill and decap cells, {layout['macros']} SRAM macros")
    if layout["added"]["other"]:
        print(f"FAIL: {layout['added']['other']} added cells of no known kind")
        status = 1
    if total != layout["placed"]:
        print(f"FAIL: the steps sum to {total}, the DEF holds {layout['placed']} placed cells")
        status = 1
    if arguments.report:
        figure = json.load(open(arguments.report)).get("figures", {}).get("placed_cells")
        if figure is None:
            print(f"FAIL: {arguments.report} gives no placed_cells")
            status = 1
        elif figure != layout["placed"]:
            print(f"FAIL: the sign-off report gives {figure} placed cells, the DEF {layout['placed']}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
