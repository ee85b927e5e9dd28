#!/usr/bin/env python3
"""Cause record of the load-dependent power: each unit and clock group against the beats it handles in each window."""

import argparse
import collections
import os
import re
import sys

from power_split import (ANONYMOUS, CLOCK_GATE, FLOP, NO_OUTPUT, UNASSIGNED, assign_units, group_of, read_connectivity,
                         read_instances, read_outputs, read_report, read_synthesized, rst)
from count_cells import UNITS

WINDOWS = ["full", "partial", "idle"]
GROUPS = ["clock trunk", "clock gates", "gated leaves", "registers, gated", "registers, ungated", "combinational"]
STREAMS = ["input", "output", "read", "write"]

# the beats that set each unit's load: the input side and the motion window,
# whose stages follow the admitted beats, count input beats, the blend side and
# the write-back FIFO output beats, the reader its read beats, and the register
# file and the register port none
UNIT_STREAMS = {
    "register file, banks and tables": None,
    "write-back FIFO and DRAM writer": "output",
    "output queue": "output",
    "row-cache word queues and SRAM wrappers": "input",
    "lane 0, code path": "input",
    "lane 0, code path gain stage": "input",
    "lane 0, blend path": "output",
    "lane 0, blend path gain stage": "output",
    "lane 1, code path": "input",
    "lane 1, code path gain stage": "input",
    "lane 1, blend path": "output",
    "lane 1, blend path gain stage": "output",
    "motion window": "input",
    "result packing": "output",
    "DRAM reader": "read",
    "input stage and frame control": "input",
    "register port and reset synchronizers": None,
    "top level": "input",
    UNASSIGNED: "output",
    NO_OUTPUT: None,
}


def read_beats(path):
    """BEATS lines of the counting run: window -> cycles and beats of each stream."""
    beats = {}
    for line in open(path):
        if line.startswith("BEATS FAIL"):
            raise SystemExit(f"FAIL: {path}: {line.strip()}")
        match = re.match(r"BEATS (\w+) cycles (\d+) input (\d+) output (\d+) output_stalls (\d+) read (\d+) write (\d+)$",
                         line.strip())
        if match:
            window = match.group(1)
            cycles, inputs, outputs, stalls, reads, writes = (int(value) for value in match.groups()[1:])
            beats[window] = {"cycles": cycles, "input": inputs, "output": outputs, "stalls": stalls, "read": reads,
                             "write": writes}
    missing = [window for window in WINDOWS if window not in beats]
    if missing:
        raise SystemExit(f"FAIL: {path}: no beat count for {', '.join(missing)}")
    return beats


def read_gate_activity(path, gates):
    """Clock and gated-clock high time of each gate's cell in a SAIF file: name -> (clock T1, gated T1, gated TC)."""
    activity = {}
    wanted = {gate.replace("[", "\\[").replace("]", "\\]").replace(".", "\\."): gate for gate in gates}
    current = None
    values = {}
    for line in open(path):
        if line.startswith("(INSTANCE "):
            name = line[len("(INSTANCE "):].strip()
            current = wanted.get(name)
            values = {}
        elif current:
            match = re.match(r"\((CLK|GCLK) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)", line)
            if match:
                values[match.group(1)] = (int(match.group(3)), int(match.group(5)))
                if "CLK" in values and "GCLK" in values:
                    activity[current] = (values["CLK"][0], values["GCLK"][0], values["GCLK"][1])
                    current = None
    missing = [gate for gate in gates if gate not in activity]
    if missing:
        raise SystemExit(f"FAIL: {path}: no CLK and GCLK activity for {len(missing)} clock gates, "
                         f"{missing[0]} the first")
    return activity


def clock_structure(names, masters, loads, group):
    """Gated leaves and flops below each gate, and the flops that the trunk clocks directly."""
    below = {}
    leaves = set()
    gated_flops = set()
    for gate in names:
        if not CLOCK_GATE.match(masters[gate]):
            continue
        flops, buffers, stack = [], [], list(loads.get(gate, ()))
        while stack:
            load = stack.pop()
            if load is None or load not in masters:
                continue
            if FLOP.match(masters[load]):
                flops.append(load)
            elif group.get(load) == "clock network" and not CLOCK_GATE.match(masters[load]):
                buffers.append(load)
                stack.extend(loads.get(load, ()))
        below[gate] = (flops, buffers)
        leaves.update(buffers)
        gated_flops.update(flops)
    return below, leaves, gated_flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="folder of the power reports and instance tables")
    parser.add_argument("--activity", required=True, help="folder of the windows' SAIF files")
    parser.add_argument("--beats", required=True, help="log of the beat-counting run")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scope", default="")
    parser.add_argument("--gates", required=True, help="TSV to write with every clock gate's partial-load duty")
    parser.add_argument("--top", type=int, default=20)
    arguments = parser.parse_args()
    tolerance = 1e-3
    status = 0

    beats = read_beats(arguments.beats)
    rate = {window: {stream: beats[window][stream] / beats[window]["cycles"] for stream in STREAMS}
            for window in WINDOWS}
    scale = {stream: rate["partial"][stream] / rate["full"][stream] for stream in STREAMS}

    output = [["Window", "Cycles", "Input beats", "Output beats", "Output stalls", "Read beats", "Write beats",
               "Input a cycle", "Output a cycle"]]
    for window in WINDOWS:
        counts = beats[window]
        output.append([window, f"{counts['cycles']:,}", f"{counts['input']:,}", f"{counts['output']:,}",
                       f"{counts['stalls']:,}", f"{counts['read']:,}", f"{counts['write']:,}",
                       f"{rate[window]['input']:.4f}", f"{rate[window]['output']:.4f}"])
    print("Beats in each window, counted at the ports on the measured netlist's run\n")
    print(rst(output))
    print("\nPartial over full, beats a cycle: " + ", ".join(f"{stream} {scale[stream]:.4f}" for stream in STREAMS) + "\n")

    synthesized = read_synthesized(arguments.synth)
    outputs = read_outputs(arguments.lef)
    tables = {}
    for corner in arguments.corners:
        suffix = "" if corner == "typical" else f"_{corner}"
        for window in WINDOWS:
            rows = read_instances(os.path.join(arguments.results, f"power_{window}{suffix}.tsv"))
            report = read_report(os.path.join(arguments.results, f"power_{window}{suffix}.rpt"))
            tables[corner, window] = (rows, report)

    first = tables[arguments.corners[0], "full"][0]
    masters = {name: row[0] for name, row in first.items()}
    for key, (rows, _) in tables.items():
        if set(rows) != set(first):
            print(f"FAIL: the {key[1]} table at {key[0]} holds other instances than the first")
            status = 1
    loads = read_connectivity(arguments.def_file, masters, outputs)
    standard = [name for name, row in first.items() if row[1] != "Macro"]
    kind = {name: group_of(name, masters[name], first[name][2], synthesized) for name in standard}
    unit = assign_units(standard, synthesized, loads, outputs, masters, arguments.scope)
    below, leaves, gated_flops = clock_structure(standard, masters, loads, kind)
    gates = sorted(below)

    def group(name):
        if CLOCK_GATE.match(masters[name]):
            return "clock gates"
        if name in leaves:
            return "gated leaves"
        if kind[name] == "clock network":
            return "clock trunk"
        if kind[name] == "flops":
            return "registers, gated" if name in gated_flops else "registers, ungated"
        return "combinational"

    groups = {name: group(name) for name in standard}
    labels = [label for label, _ in UNITS] + [UNASSIGNED, NO_OUTPUT]

    for corner in arguments.corners:
        power = {}
        for window in WINDOWS:
            rows, report = tables[corner, window]
            measured = report["Total"][3] - report["Macro"][3] - report["Pad"][3]
            by_group = collections.defaultdict(float)
            by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
            for name in standard:
                value = rows[name][3][3]
                by_group[groups[name]] += value
                by_unit[unit[name]][groups[name]] += value
            total = sum(by_group.values())
            if abs(total - measured) > tolerance * measured:
                print(f"FAIL: the {window} groups at {corner} sum to {total * 1e3:.3f} mW, "
                      f"the report gives {measured * 1e3:.3f} mW")
                status = 1
            power[window] = (measured, by_group, by_unit)

        full, partial, idle = (power[window][0] for window in WINDOWS)
        print(f"{corner} corner: full {full * 1e3:.3f} mW, partial {partial * 1e3:.3f} mW "
              f"({100 * partial / full:.1f}%), idle {idle * 1e3:.3f} mW ({100 * idle / full:.1f}%)\n")
        counts = collections.Counter(groups.values())
        output = [["Group", "Cells", "Full mW", "Partial mW", "Idle mW", "Partial over full %"]]
        for label in GROUPS:
            values = [power[window][1][label] for window in WINDOWS]
            output.append([label, f"{counts[label]:,}"] + [f"{value * 1e3:.3f}" for value in values]
                          + [f"{100 * values[1] / values[0]:.1f}" if values[0] else "-"])
        output.append(["sum", f"{len(standard):,}"] + [f"{power[window][0] * 1e3:.3f}" for window in WINDOWS]
                      + [f"{100 * partial / full:.1f}"])
        print(rst(output))
        print()

        # a unit's expected partial load is its idle power and its load-dependent
        # part scaled by the beats that it handles
        output = [["Unit", "Beats", "Full mW", "Partial mW", "Idle mW", "Expected mW", "Excess mW", "Clock", "Registers",
                   "Combinational"]]
        sums = [0.0] * 8
        for label in labels:
            stream = UNIT_STREAMS[label]
            factor = scale[stream] if stream else 0.0
            values = [sum(power[window][2][label].values()) for window in WINDOWS]
            expected = values[2] + (values[0] - values[2]) * factor

            def excess(parts):
                got = [sum(power[window][2][label][part] for part in parts) for window in WINDOWS]
                return got[1] - (got[2] + (got[0] - got[2]) * factor)

            split = [excess(["clock trunk", "clock gates", "gated leaves"]),
                     excess(["registers, gated", "registers, ungated"]), excess(["combinational"])]
            row = values + [expected, values[1] - expected] + split
            sums = [total + value for total, value in zip(sums, row)]
            output.append([label, stream or "none"] + [f"{value * 1e3:.3f}" for value in row[:4]]
                          + [f"{value * 1e3:+.3f}" for value in row[4:]])
        output.append(["sum", ""] + [f"{value * 1e3:.3f}" for value in sums[:4]] + [f"{value * 1e3:+.3f}" for value in sums[4:]])
        print(f"Units against their expected partial load, {corner} corner\n")
        print(rst(output))
        print(f"\nexcess above the units' expected values: {sums[4] * 1e3:+.3f} mW, "
              f"{100 * sums[4] / full:+.2f} points of the partial ratio at {corner}\n")

    # every clock gate's duty at partial load against its unit's beats
    activity = read_gate_activity(os.path.join(arguments.activity, "partial.saif"), gates)
    rows = tables[arguments.corners[0], "partial"][0]
    table = []
    for gate in gates:
        clock_high, gated_high, toggles = activity[gate]
        duty = gated_high / clock_high if clock_high else 0.0
        stream = UNIT_STREAMS[unit[gate]]
        beats_rate = rate["partial"][stream] if stream else 0.0
        flops, buffers = below[gate]
        subtree = sum(rows[name][3][3] for name in flops + buffers) + rows[gate][3][3]
        waste = subtree * max(0.0, duty - beats_rate) / duty if duty > 0 else 0.0
        table.append((gate, unit[gate], len(flops), len(buffers), duty, beats_rate, duty - beats_rate, subtree, waste))
    with open(arguments.gates, "w") as handle:
        handle.write("gate\tunit\tflops\tleaf_buffers\tduty\tbeats_a_cycle\texcess\tsubtree_mw\tabove_beats_mw\n")
        for gate, label, flops, buffers, duty, beats_rate, over, subtree, waste in table:
            handle.write(f"{gate}\t{label}\t{flops}\t{buffers}\t{duty:.4f}\t{beats_rate:.4f}\t{over:+.4f}\t"
                         f"{subtree * 1e3:.4f}\t{waste * 1e3:.4f}\n")
    table.sort(key=lambda row: -row[8])
    output = [["Gate", "Flops", "Leaf buffers", "Duty", "Beats a cycle", "Excess", "Subtree mW", "Above beats mW"]]
    for gate, label, flops, buffers, duty, beats_rate, over, subtree, waste in table[:arguments.top]:
        output.append([gate.replace(arguments.scope, "", 1).removesuffix(".u_icg"), f"{flops}", f"{buffers}",
                       f"{duty:.3f}", f"{beats_rate:.3f}", f"{over:+.3f}", f"{subtree * 1e3:.4f}",
                       f"{waste * 1e3:.4f}"])
    print(f"The {arguments.top} clock gates with the most power above their unit's beats, partial window, "
          f"{arguments.corners[0]} corner ({len(gates)} gates)\n")
    print(rst(output))
    flop_counts = [len(below[gate][0]) for gate in gates]
    print(f"\ngates by flops driven: {sum(1 for count in flop_counts if count < 9)} below 9, "
          f"{sum(1 for count in flop_counts if 9 <= count <= 64)} from 9 to 64, "
          f"{sum(1 for count in flop_counts if count > 64)} above 64\n")

    # ungated flops by unit
    output = [["Unit", "Ungated flops", "Partial mW", "Idle mW", "Gated flops"]]
    idle_rows = tables[arguments.corners[0], "idle"][0]
    for label in labels:
        ungated = [name for name in standard if unit[name] == label and groups[name] == "registers, ungated"]
        gated = sum(1 for name in standard if unit[name] == label and groups[name] == "registers, gated")
        if ungated or gated:
            output.append([label, f"{len(ungated):,}", f"{sum(rows[name][3][3] for name in ungated) * 1e3:.3f}",
                           f"{sum(idle_rows[name][3][3] for name in ungated) * 1e3:.3f}", f"{gated:,}"])
    print(f"Flops clocked from the trunk, {arguments.corners[0]} corner\n")
    print(rst(output))

    print("\nPOWER CAUSES FAIL" if status else "\nPOWER CAUSES PASS")
    return status


if __name__ == "__main__":
    sys.exit(main())
