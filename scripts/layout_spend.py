#!/usr/bin/env python3
"""Where the layout of turtledove_hdr spends its cells: steps, repair, hold and the clock tree."""

import argparse
import collections
import math
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import count_cells  # noqa: E402

STAGES = ["floorplan", "scan", "pdn", "global_place", "place", "spares", "cts", "global_route", "fill", "route",
          "eco", "final"]

FILL = re.compile(r"(FILLER_\d+_\d+|decap_\d+)$")
ELECTRICAL = {"fanout", "load_slew", "wire", "max_length", "tie split"}
SETUP = {"rebuffer", "remap", "split", "clone"}
REPAIR = re.compile(r"(rebuffer|fanout|load_slew|split|wire|max_length|remap|clone|hold)(\d+)$")
TIE_SPLIT = re.compile(r"(.+)_(\d+)$")
PASSING = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
CLOCK_BUFFER = re.compile(r"(clkbuf_\S+|pix_clk_trunk_\d+|sram_clock\d*)$")
CLOCK_SINK_PINS = {"CLK", "A_CLK"}
FANOUT_LIMIT = 8

# cells named by the flow's own scripts, each with the step that makes it
NAMED_STEPS = [
    (r"scan_gate_scan_out_\d+$", "scan chain stitching: scan output gates"),
    (r"(input|output)\d+$", "port buffers"),
    (r"sram_tie_\d+$", "SRAM pins: tie cells"),
    (r"control_tie_\d+_\d+$", "constant nets: tie cells"),
    (r"control_tree_\S+$", "scan-enable and reset trees"),
    (r"sram_read_\d+$", "SRAM pins: read-data buffers"),
    (r"scan_output_\d+$", "scan output buffers"),
    (r"spare_\w+$", "spare cells"),
    (r"pix_clk_trunk_\d+$", "clock trunk"),
    (r"clkbuf_\S+$", "clock tree synthesis"),
    (r"sram_clock\d*$", "SRAM clock buffers"),
    (r"ANTENNA_\d+$", "antenna repair"),
]

# The repair commands name their cells from one counter that only rises, so
# within a stage the cells of each command follow those of the one before.
# Each stage lists its commands in the order that it runs them, with the kinds
# of name each can give. Hold cells are named apart and need no order.
COUNTED_STEPS = {
    "global_place": [("timing-driven placement, repair_design", {"rebuffer"})],
    "place": [("incremental placement, repair_design", {"rebuffer"}),
              ("repair_design", ELECTRICAL),
              ("repair_timing", SETUP | ELECTRICAL)],
    "cts": [("repair_design", ELECTRICAL), ("repair_timing", SETUP | ELECTRICAL)],
    "global_route": [("repair_design", ELECTRICAL), ("repair_timing", SETUP | ELECTRICAL)],
    "eco": [("repair_timing", SETUP | ELECTRICAL)],
}
HOLD_STEP = "repair_timing, hold"


class Broken(Exception):
    pass


def quantiles(values, points=(0.1, 0.5, 0.9)):
    ordered = sorted(values)
    result = []
    for point in points:
        position = point * (len(ordered) - 1)
        low = int(math.floor(position))
        high = min(low + 1, len(ordered) - 1)
        result.append(ordered[low] + (ordered[high] - ordered[low]) * (position - low))
    return result


def read_dump(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 4:
                raise Broken(f"{path}: short line {line.strip()!r}")
            cells[words[0].replace("\\", "")] = words[1]
    return cells


def kind_of(name, master):
    match = REPAIR.match(name)
    if match:
        return match.group(1), int(match.group(2))
    match = TIE_SPLIT.match(name)
    if TIE.match(master) and match and not name.startswith(("spare_", "sram_tie_", "control_tie_")):
        return "tie split", int(match.group(2))
    return None, None


def is_counted(name, master):
    return not FILL.match(name) and not count_cells.MACRO.match(master) and not count_cells.FILL.match(master)


def step_of_named(name):
    for pattern, step in NAMED_STEPS:
        if re.match(pattern, name):
            return step
    return None


def removed_kind(name, master, synthesized):
    if name in synthesized:
        return "synthesized"
    kind, _ = kind_of(name, master)
    if kind:
        return kind
    return step_of_named(name) or "other"


def spend_by_stage(dump_dir, stages, synthesized):
    """Added and removed cells of each stage, the added ones by command."""
    previous = {name: master for name, master in synthesized.items() if not count_cells.MACRO.match(master)}
    rows = []
    steps = collections.OrderedDict()
    removed = collections.OrderedDict()
    origin = {}
    for stage in stages:
        dump = read_dump(os.path.join(dump_dir, stage + ".txt"))
        cells = {name: master for name, master in dump.items() if is_counted(name, master)}
        added = [name for name in cells if name not in previous]
        gone = [name for name in previous if name not in cells]
        changed = sum(1 for name in cells if name in previous and previous[name] != cells[name])
        fill = sum(1 for name, master in dump.items() if FILL.match(name) or count_cells.FILL.match(master))

        stage_steps = collections.Counter()
        counted = []
        for name in added:
            master = cells[name]
            kind, index = kind_of(name, master)
            if kind == "hold":
                step = HOLD_STEP
            elif kind:
                counted.append((index, name, kind))
                continue
            else:
                step = step_of_named(name)
            if step is None:
                raise Broken(f"{stage}: added cell {name} ({master}) of no known step")
            stage_steps[step] += 1
            origin[name] = (stage, step)
        sequence = COUNTED_STEPS.get(stage, [])
        position = 0
        for index, name, kind in sorted(counted):
            while position < len(sequence) and kind not in sequence[position][1]:
                position += 1
            if position == len(sequence):
                raise Broken(f"{stage}: {name} comes after every command that names {kind} cells")
            step = sequence[position][0]
            stage_steps[step] += 1
            origin[name] = (stage, step)

        if sum(stage_steps.values()) != len(added):
            raise Broken(f"{stage}: the commands hold {sum(stage_steps.values())} cells, the stage adds {len(added)}")
        steps[stage] = stage_steps
        removed[stage] = collections.Counter(removed_kind(name, previous[name], synthesized) for name in gone)
        rows.append((stage, len(added), len(gone), changed, len(cells), fill))
        previous = cells
    return rows, steps, removed, origin, previous


def read_lef_directions(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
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


def read_liberty_capacitance(paths):
    capacitance = collections.defaultdict(dict)
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and pin and pin not in capacitance[cell]:
                    capacitance[cell][pin] = float(match.group(1))
    return capacitance


class Layout:
    """Components, locations and nets of a DEF, with the direction of every pin."""

    def __init__(self, def_file, directions):
        self.master = {}
        self.location = {}
        self.nets = {}
        self.port_direction = {}
        self.port_location = {}
        section = None
        buffer = ""
        with open(def_file) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    section = "components"
                    continue
                if line.startswith("PINS"):
                    section = "pins"
                    continue
                if line.startswith("NETS"):
                    section = "nets"
                    continue
                if line.startswith("END "):
                    if section == "nets" and buffer:
                        self.add_net(buffer)
                    section = None
                    buffer = ""
                    continue
                if section == "components":
                    words = line.split()
                    if words and words[0] == "-":
                        name = words[1].replace("\\", "")
                        self.master[name] = words[2]
                        match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                        if match:
                            self.location[name] = (int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0)
                elif section == "pins":
                    match = re.match(r"\s*- (\S+)", line)
                    if match:
                        port = match.group(1).replace("\\", "")
                    match = re.search(r"\+ DIRECTION (\w+)", line)
                    if match:
                        self.port_direction[port] = match.group(1)
                    match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                    if match:
                        self.port_location[port] = (int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0)
                elif section == "nets":
                    if line.lstrip().startswith("- "):
                        if buffer:
                            self.add_net(buffer)
                        buffer = line
                    elif buffer and "+" not in buffer:
                        buffer += line

        self.driver = {}
        self.output_net = {}
        self.input_nets = collections.defaultdict(dict)
        self.loads = collections.defaultdict(list)
        for net, pins in self.nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    if self.port_direction.get(pin) == "OUTPUT":
                        self.loads[net].append(("PIN", pin))
                    else:
                        self.driver[net] = ("PIN", pin)
                    continue
                direction = directions.get(self.master.get(inst, ""), {}).get(pin)
                if direction is None:
                    raise Broken(f"no direction for {self.master.get(inst)} pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                    self.output_net[inst] = net
                else:
                    self.input_nets[inst][pin] = net
                    self.loads[net].append((inst, pin))

    def add_net(self, text):
        head = text.split("+", 1)[0]
        match = re.match(r"\s*- (\S+)", head)
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        self.nets[match.group(1).replace("\\", "")] = pins

    def where(self, inst, pin=None):
        if inst == "PIN":
            return self.port_location.get(pin)
        return self.location.get(inst)

    def span(self, pins):
        points = [point for point in (self.where(inst, pin) for inst, pin in pins) if point]
        if not points:
            return 0.0
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return (max(xs) - min(xs)) + (max(ys) - min(ys))


def passes(layout, inst):
    """A cell that the layout added in a net's path: repair and hold buffers and inverters."""
    return inst != "PIN" and REPAIR.match(inst) and PASSING.match(layout.master.get(inst, "")) \
        and "A" in layout.input_nets.get(inst, {})


def root_of(layout, inst):
    while True:
        net = layout.input_nets[inst]["A"]
        driver = layout.driver.get(net)
        if driver is None or not passes(layout, driver[0]):
            return net
        inst = driver[0]


def tree_of(layout, root):
    """Leaf pins, cells passed and nets of the buffer tree behind a root net."""
    leaves, cells, nets = [], [], []
    stack = [root]
    while stack:
        net = stack.pop()
        nets.append(net)
        for inst, pin in layout.loads.get(net, []):
            if pin == "A" and passes(layout, inst) and inst in layout.output_net:
                cells.append(inst)
                stack.append(layout.output_net[inst])
            else:
                leaves.append((inst, pin))
    return leaves, cells, nets


def fanout_floor(loads):
    return 0 if loads <= FANOUT_LIMIT else math.ceil((loads - FANOUT_LIMIT) / (FANOUT_LIMIT - 1))


def signal_of(layout, net, inputs=True):
    """The flop, port or tie cell that a net carries, through buffers and inverters.

    A net from other logic is named by its cell and, one level up, the signals
    on the cell's inputs.
    """
    inverted = False
    for _ in range(200):
        driver = layout.driver.get(net)
        if driver is None:
            return f"undriven net {net}"
        inst, pin = driver
        prefix = "inverted " if inverted else ""
        if inst == "PIN":
            return f"{prefix}port {pin}"
        master = layout.master[inst]
        if TIE.match(master):
            value = master.endswith("hi") != inverted
            pins = collections.Counter(pin for _, pin in tree_of(layout, layout.output_net[inst])[0])
            reset = " to RESET_B of flops without reset" if pins and pins.most_common(1)[0][0] == "RESET_B" else ""
            return f"tie {'high' if value else 'low'} cell {inst}{reset}"
        if count_cells.FLOP.match(master):
            return f"{prefix}flop {flop_name(inst)}"
        if PASSING.match(master) and "A" in layout.input_nets.get(inst, {}):
            inverted ^= bool(INVERTER.match(master))
            net = layout.input_nets[inst]["A"]
            continue
        text = f"{prefix}{master} {inst}"
        if inputs:
            text += " of " + ", ".join(f"{pin} {signal_of(layout, source, False)}"
                                       for pin, source in sorted(layout.input_nets.get(inst, {}).items()))
        return text
    return f"loop at {net}"


def flop_name(inst):
    return re.sub(r"\$_\w+$", "", inst)


def root_unit(layout, root, leaves):
    """The unit of a root's driver or its flop, else of the flops that feed its logic, else of its loads."""
    driver = layout.driver.get(root, ("", ""))[0]
    if "." in driver:
        return unit_of(driver)
    names = []
    nets = [root]
    for _ in range(4):
        names = re.findall(r"flop (\S+)", " ".join(signal_of(layout, net) for net in nets))
        if names:
            break
        nets = [source for net in nets for inst, _ in [layout.driver.get(net, ("PIN", ""))] if inst != "PIN"
                for source in layout.input_nets.get(inst, {}).values()]
    if not names:
        names = [inst for inst, _ in leaves if "." in inst]
    owners = collections.Counter(unit_of(name) for name in names)
    if not owners:
        return "top level"
    label, count = owners.most_common(1)[0]
    return label if count * 2 > len(names) else f"several, most {label}"


def load_summary(layout, leaves):
    kinds = collections.Counter()
    for inst, pin in leaves:
        if inst == "PIN":
            kinds["output port"] += 1
            continue
        master = layout.master[inst]
        if count_cells.MACRO.match(master):
            kinds["SRAM " + re.sub(r"[\[\d\]]+$", "", pin)] += 1
        elif count_cells.FLOP.match(master):
            kinds[f"flop {pin}"] += 1
        else:
            kinds[f"logic {pin}"] += 1
    return ", ".join(f"{name} {count:,}" for name, count in kinds.most_common(2))


SCOPE = ""


def unit_of(inst):
    units = [(label, [SCOPE + path if path else path for path in paths]) for label, paths in count_cells.UNITS]
    prefixes = [prefix for _, paths in units for prefix in paths]
    owner = {prefix: label for label, paths in units for prefix in paths}
    return owner[count_cells.unit_of(inst, prefixes)]


def repair_reasons(layout, origin, capacitance, wire_capacitance):
    """Repair cells of the layout by reason, and their roots."""
    repair = [inst for inst in layout.master
              if REPAIR.match(inst) and not inst.startswith("hold")]
    setup = [inst for inst in repair if origin.get(inst, ("", ""))[1] == "repair_timing"
             and REPAIR.match(inst).group(1) in SETUP]
    setup_set = set(setup)
    electrical = [inst for inst in repair if inst not in setup_set]
    lost = [inst for inst in electrical if not passes(layout, inst)]
    if lost:
        raise Broken(f"{len(lost)} electrical repair cells are not buffers or inverters, e.g. {lost[0]}")

    by_root = collections.defaultdict(list)
    for inst in electrical:
        by_root[root_of(layout, inst)].append(inst)

    reasons = collections.Counter()
    roots = []
    for root, cells in by_root.items():
        leaves, _, nets = tree_of(layout, root)
        loads = len(leaves)
        floor = min(fanout_floor(loads), len(cells))
        rest = len(cells) - floor
        pins = sum(capacitance.get(layout.master.get(inst, ""), {}).get(pin, 0.0) for inst, pin in leaves if inst != "PIN")
        wire = wire_capacitance * sum(layout.span([layout.driver[net]] + layout.loads[net])
                                      for net in nets if net in layout.driver)
        sram = any(inst != "PIN" and count_cells.MACRO.match(layout.master[inst]) for inst, _ in leaves)
        group = "more than 8 loads" if loads > FANOUT_LIMIT else "8 loads or fewer"
        if loads <= FANOUT_LIMIT and sram:
            cause = "SRAM inputs"
        elif wire > 2.0 * pins:
            cause = "wire length"
        elif pins > 2.0 * wire:
            cause = "capacitance"
        else:
            cause = "slew"
        reasons[("fanout floor", "")] += floor
        if rest:
            reasons[(group, cause)] += rest
        roots.append({"root": root, "loads": loads, "cells": len(cells), "floor": fanout_floor(loads),
                      "leaves": leaves, "pins": pins, "wire": wire})
    return reasons, roots, len(setup), len(repair)


HOLD_CLASSES = ["SRAM inputs", "input ports (DRAM and register port)", "scan shift (flop to next SCD)",
                "register to register", "output ports"]


def path_class(layout, path):
    inst, _, pin = path["end"].rpartition("/")
    if not inst:
        return "output ports"
    if count_cells.MACRO.match(layout.master.get(inst, "")):
        return "SRAM inputs"
    if "/" not in path["start"]:
        return "input ports (DRAM and register port)"
    if pin == "SCD" and path["start"].endswith("/Q"):
        return "scan shift (flop to next SCD)"
    return "register to register"


def hold_classes(layout, through):
    """Hold cells by the class of the worst hold path through them."""
    classes = collections.OrderedDict((label, []) for label in HOLD_CLASSES)
    missing = []
    for inst in sorted(layout.master):
        if not re.match(r"hold\d+$", inst):
            continue
        if inst not in through:
            missing.append(inst)
            continue
        classes[path_class(layout, through[inst])].append((inst, through[inst]))
    if missing:
        raise Broken(f"{len(missing)} hold cells with no timed path through them, e.g. {missing[0]}")
    return classes


def read_hold_paths(path):
    """Worst fast hold paths: by endpoint, and through each hold cell."""
    ends, through = {}, {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:4] != ["through", "endpoint", "startpoint", "slack"]:
            raise Broken(f"{path}: not a hold path dump")
        for line in handle:
            tag, endpoint, start, slack, launch, capture, crpr = line.split()
            entry = {"end": endpoint, "start": start, "slack": float(slack), "launch": float(launch),
                     "capture": float(capture), "crpr": float(crpr)}
            if tag == "-":
                ends[endpoint] = entry
            else:
                through[tag] = entry
    if not ends or not through:
        raise Broken(f"{path}: no paths")
    return ends, through


class ClockTree:
    """Buffers, gates and sinks of the clock trees."""

    def __init__(self, layout, port):
        self.layout = layout
        self.buffers = collections.Counter()
        self.gates = []
        self.leaf_sinks = []
        self.leaf_of = {}
        self.gate_of = {}
        self.per_gate = {}
        self.walk(layout_net_of_port(layout, port), None)

    def walk(self, net, gate):
        stack = [(net, gate)]
        while stack:
            net, gate = stack.pop()
            sinks = 0
            for inst, pin in self.layout.loads.get(net, []):
                if inst == "PIN":
                    continue
                master = self.layout.master[inst]
                if count_cells.CLOCK_GATE.match(master) and pin == "CLK":
                    self.gates.append(inst)
                    self.per_gate[inst] = {"buffers": 0, "sinks": []}
                    stack.append((self.layout.output_net[inst], inst))
                elif PASSING.match(master) and pin == "A":
                    self.buffers[master] += 1
                    if gate:
                        self.per_gate[gate]["buffers"] += 1
                    stack.append((self.layout.output_net[inst], gate))
                elif pin in CLOCK_SINK_PINS:
                    sinks += 1
                    self.leaf_of[inst] = net
                    self.gate_of[inst] = gate
                    if gate:
                        self.per_gate[gate]["sinks"].append(inst)
                else:
                    raise Broken(f"clock net {net} reaches {inst} pin {pin} ({master})")
            if sinks:
                self.leaf_sinks.append(sinks)


def layout_net_of_port(layout, port):
    for net, driver in layout.driver.items():
        if driver == ("PIN", port):
            return net
    raise Broken(f"no net on port {port}")


def gate_floor(sinks):
    """Buffers of a fanout-8 tree behind a gate that drives one buffer."""
    total = 0
    level = sinks
    while True:
        level = math.ceil(level / FANOUT_LIMIT)
        total += level
        if level <= 1:
            return total


def skew_figures(paths):
    skews = [path["capture"] + path["crpr"] - path["launch"] for path in paths]
    if not skews:
        return ["", "", "", "", ""]
    low, middle, high = quantiles(skews)
    return [figure(statistics.mean(skews)), figure(low), figure(middle), figure(high), figure(max(skews))]


def print_reasons(layout, origin, capacitance, wire_capacitance, top, where, check):
    reasons, roots, setup, repair = repair_reasons(layout, origin, capacitance, wire_capacitance)
    output = [["Reason", "Cells"],
              ["fanout floor, ceil((L - 8) / 7) per root of L loads", number(reasons[("fanout floor", "")])]]
    for group in ("more than 8 loads", "8 loads or fewer"):
        for cause in ("slew", "capacitance", "wire length", "SRAM inputs"):
            if group == "more than 8 loads" and cause == "SRAM inputs":
                continue
            output.append([f"above the floor, {group}: {cause}", number(reasons[(group, cause)])])
    output.append(["setup (repair_timing)", number(setup)])
    total = sum(reasons.values()) + setup
    output.append(["timing and electrical repair cells", number(total)])
    check(total == repair, f"the reasons sum to {total}, the {where} holds {repair} repair cells")
    print(f"\nRepair cells of the {where} by reason\n")
    print(table(output))
    print(f"\n{number(sum(r['cells'] for r in roots))} electrical repair cells sit on {number(len(roots))} roots, "
          f"{number(sum(1 for r in roots if r['loads'] <= FANOUT_LIMIT))} of them with 8 loads or fewer "
          f"({number(sum(r['cells'] for r in roots if r['loads'] <= FANOUT_LIMIT))} cells). "
          f"The floor sums to {number(sum(r['floor'] for r in roots))}.")

    groups = collections.OrderedDict((label, collections.Counter()) for label in (
        "constant nets (tie cells)", "scan enable", "resets", "other nets of more than 8 loads",
        "nets of 8 loads or fewer"))
    for entry in roots:
        signal = signal_of(layout, entry["root"], False)
        pins = collections.Counter(pin for _, pin in entry["leaves"])
        if signal.startswith("tie "):
            label = "constant nets (tie cells)"
        elif pins and pins.most_common(1)[0][0] == "SCE":
            label = "scan enable"
        elif pins and pins.most_common(1)[0][0] == "RESET_B" and entry["loads"] > FANOUT_LIMIT:
            label = "resets"
        elif entry["loads"] > FANOUT_LIMIT:
            label = "other nets of more than 8 loads"
        else:
            label = "nets of 8 loads or fewer"
        group = groups[label]
        group["roots"] += 1
        group["loads"] += entry["loads"]
        group["cells"] += entry["cells"]
        group["floor"] += min(entry["floor"], entry["cells"])
    output = [["Root", "Roots", "Loads", "Cells", "Floor", "Above the floor"]]
    for label, group in groups.items():
        output.append([label, number(group["roots"]), number(group["loads"]), number(group["cells"]),
                       number(group["floor"]), number(group["cells"] - group["floor"])])
    cells = sum(group["cells"] for group in groups.values())
    output.append(["electrical repair", number(sum(group["roots"] for group in groups.values())),
                   number(sum(group["loads"] for group in groups.values())), number(cells),
                   number(sum(group["floor"] for group in groups.values())),
                   number(cells - sum(group["floor"] for group in groups.values()))])
    check(cells == sum(r["cells"] for r in roots), f"the kinds of root lose cells at the {where}")
    print(f"\nElectrical repair cells of the {where} by the kind of root\n")
    print(table(output))

    output = [["Root net", "Loads", "Cells", "Floor", "Unit", "Signal", "Loads are"]]
    for entry in sorted(roots, key=lambda r: (-r["cells"], r["root"]))[:top]:
        output.append([entry["root"], number(entry["loads"]), number(entry["cells"]), number(entry["floor"]),
                       root_unit(layout, entry["root"], entry["leaves"]), signal_of(layout, entry["root"]),
                       load_summary(layout, entry["leaves"])])
    print(f"\nThe {top} roots of the {where} with the most repair cells\n")
    print(table(output))
    return repair


def table(rows):
    """A reStructuredText simple table, numbers to the right."""
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    numeric = [all(re.match(r"^-?[\d,.]*%?$", str(row[column])) for row in rows[1:]) for column in range(len(widths))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        cells = [str(value).rjust(width) if numeric[column] and column else str(value).ljust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return count_cells.number(value)


def figure(value, digits=3):
    return f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dumps", required=True, help="folder of the stage instance dumps, STAGE.txt")
    parser.add_argument("--flat", required=True, help="the flow's synthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    parser.add_argument("--hold-paths", required=True, help="worst fast hold path of every endpoint")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for pin directions")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty, for pin capacitance")
    parser.add_argument("--wire-capacitance", type=float, default=1.73072e-4,
                        help="signal wire capacitance, pF per um, as the placement estimate takes it")
    parser.add_argument("--placed-def", help="a DEF of global placement, whose repair is also given by reason")
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--design", default="turtledove_hdr", help="the top module of the netlist")
    parser.add_argument("--scope", default="", help="the instance path of the units, such as u_core.")
    arguments = parser.parse_args()
    global SCOPE
    SCOPE = arguments.scope

    try:
        return report(arguments)
    except (Broken, KeyError, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1


def report(arguments):
    status = 0

    def check(condition, message):
        nonlocal status
        if not condition:
            print(f"FAIL: {message}")
            status = 1

    synthesized = {name: master for master, name, _ in count_cells.read_modules(arguments.flat)[arguments.design]}
    synthesized_cells = sum(1 for master in synthesized.values() if not count_cells.MACRO.match(master))
    rows, steps, removed, origin, final_cells = spend_by_stage(arguments.dumps, STAGES, synthesized)

    # cells by stage
    output = [["Stage", "Added", "Removed", "Master changed", "Placed after", "Fill and decap"],
              ["synthesis", "", "", "", number(synthesized_cells), ""]]
    running = synthesized_cells
    for stage, added, gone, changed, placed, fill in rows:
        running += added - gone
        check(running == placed, f"{stage}: {running} cells by the differences, {placed} in the dump")
        output.append([stage, number(added), number(-gone), number(changed), number(placed), number(fill)])
    print("Cells by stage\n")
    print(table(output))
    layout_count = count_cells.count_layout(arguments.def_file, arguments.flat, arguments.design)
    check(running == layout_count["placed"],
          f"the stages sum to {running} cells, the final DEF holds {layout_count['placed']} placed cells")
    check(synthesized_cells == layout_count["synthesized"], "synthesized cells differ from the cell count's")
    print(f"\nThe stages sum to {number(running)} placed cells, the final DEF holds {number(layout_count['placed'])}.")

    # cells by command
    output = [["Stage", "Command", "Cells"]]
    for stage, counter in steps.items():
        for step, count in counter.most_common():
            output.append([stage, step, number(count)])
    print("\nCells added by command, as they stand at the end of the stage\n")
    print(table(output))

    output = [["Stage", "Cells removed", "Of which"]]
    for stage, counter in removed.items():
        if counter:
            output.append([stage, number(sum(counter.values())),
                           ", ".join(f"{kind} {number(count)}" for kind, count in counter.most_common())])
    print("\nCells removed, by what they were\n")
    print(table(output))

    # repair cells by reason
    directions = read_lef_directions(arguments.lef)
    capacitance = read_liberty_capacitance(arguments.liberty)
    layout = Layout(arguments.def_file, directions)
    check(sum(1 for name, master in layout.master.items() if is_counted(name, master)) == running,
          "the final DEF and the final dump differ in their cells")
    repair = print_reasons(layout, origin, capacitance, arguments.wire_capacitance, arguments.top, "final layout", check)
    repair_row = layout_count["added"]["timing and electrical repair"]
    check(repair == repair_row, f"{repair} repair cells here, {repair_row} in the cell count")
    if arguments.placed_def:
        placed = Layout(arguments.placed_def, directions)
        print_reasons(placed, {}, capacitance, arguments.wire_capacitance, 4, "global placement", check)

    # hold cells
    ends, through = read_hold_paths(arguments.hold_paths)
    classes = hold_classes(layout, through)
    holds = sum(1 for name in layout.master if re.match(r"hold\d+$", name))
    output = [["Endpoint class", "Hold cells", "Skew mean", "Skew 10%", "Skew 50%", "Skew 90%", "Skew max"]]
    for label, entries in classes.items():
        output.append([label, number(len(entries))] + skew_figures([path for _, path in entries]))
    counted = sum(len(entries) for entries in classes.values())
    output.append(["hold cells", number(counted), "", "", "", "", ""])
    check(counted == holds, f"the classes hold {counted} hold cells, the layout {holds}")
    print("\nHold cells by the worst fast hold path through them, with its capture minus launch clock arrival after the common-path credit (ns, fast corner)\n")
    print(table(output))

    # scan hops across the clock tree
    tree = ClockTree(layout, "pix_clk")
    cfg_tree = ClockTree(layout, "cfg_clk")
    leaf_of = {**cfg_tree.leaf_of, **tree.leaf_of}
    gate_of = {**cfg_tree.gate_of, **tree.gate_of}
    held = collections.Counter(path["end"].rpartition("/")[0] for _, path in classes["scan shift (flop to next SCD)"])
    hops = collections.Counter()
    hop_paths = collections.defaultdict(list)
    for inst, pins in layout.input_nets.items():
        if "SCD" not in pins:
            continue
        driver = layout.driver.get(pins["SCD"])
        while driver and passes(layout, driver[0]):
            driver = layout.driver.get(layout.input_nets[driver[0]]["A"])
        if not driver or driver[0] == "PIN" or driver[1] != "Q":
            continue
        start = driver[0]
        if start not in leaf_of or inst not in leaf_of:
            raise Broken(f"scan hop {start} to {inst} has a flop off the clock trees")
        if gate_of[start] != gate_of[inst]:
            kind = "across gates"
        elif leaf_of[start] != leaf_of[inst]:
            kind = "across leaves"
        else:
            kind = "within a leaf"
        hops[(kind, "all")] += 1
        hops[(kind, "held")] += held[inst]
        hops[(kind, "hops held")] += bool(held[inst])
        if f"{inst}/SCD" in ends:
            hop_paths[kind].append(ends[f"{inst}/SCD"])
    output = [["Scan hop", "Hops", "Hops with hold cells", "Hold cells", "Skew mean", "Skew 10%", "Skew 50%",
               "Skew 90%", "Skew max"]]
    kinds = ("within a leaf", "across leaves", "across gates")
    for kind in kinds:
        output.append([kind, number(hops[(kind, "all")]), number(hops[(kind, "hops held")]),
                       number(hops[(kind, "held")])] + skew_figures(hop_paths[kind]))
    total_hops = sum(hops[(kind, "all")] for kind in kinds)
    total_held = sum(hops[(kind, "held")] for kind in kinds)
    output.append(["scan hops", number(total_hops), number(sum(hops[(kind, "hops held")] for kind in kinds)),
                   number(total_held), "", "", "", "", ""])
    check(total_held == len(classes["scan shift (flop to next SCD)"]),
          f"scan hops hold {total_held} hold cells, the scan class {len(classes['scan shift (flop to next SCD)'])}")
    print("\nScan hops by the clock-tree leaf nets and gates of their two flops, with the skew of every hop\n")
    print(table(output))

    # clock tree against its floor
    output = [["Clock buffer", "pix_clk", "cfg_clk"]]
    for master in sorted(set(tree.buffers) | set(cfg_tree.buffers)):
        output.append([master, number(tree.buffers[master]), number(cfg_tree.buffers[master])])
    output.append(["buffers", number(sum(tree.buffers.values())), number(sum(cfg_tree.buffers.values()))])
    output.append(["clock gates", number(len(tree.gates)), number(len(cfg_tree.gates))])
    output.append(["leaf nets", number(len(tree.leaf_sinks)), number(len(cfg_tree.leaf_sinks))])
    output.append(["sinks", number(sum(tree.leaf_sinks)), number(sum(cfg_tree.leaf_sinks))])
    clock_named = sum(1 for name in layout.master if CLOCK_BUFFER.match(name))
    check(sum(tree.buffers.values()) + sum(cfg_tree.buffers.values()) == clock_named,
          f"the trees hold {sum(tree.buffers.values()) + sum(cfg_tree.buffers.values())} buffers, "
          f"the layout {clock_named} clock buffers by name")
    check(sum(tree.leaf_sinks) == len(tree.leaf_of), "pix_clk leaf nets and sinks disagree")
    print("\nClock tree buffers by master\n")
    print(table(output))

    gated_buffers = sum(entry["buffers"] for entry in tree.per_gate.values())
    gated_sinks = sum(len(entry["sinks"]) for entry in tree.per_gate.values())
    bins = [(1, 8), (9, 16), (17, 32), (33, 63), (64, 64), (65, 128), (129, 256), (257, 100000)]
    output = [["Sinks per gate", "Gates", "Sinks", "Buffers", "Floor", "Buffers per gate"]]
    floor_total = 0
    for low, high in bins:
        entries = [entry for entry in tree.per_gate.values() if low <= len(entry["sinks"]) <= high]
        if not entries:
            continue
        floor = sum(gate_floor(len(entry["sinks"])) for entry in entries)
        floor_total += floor
        buffers = sum(entry["buffers"] for entry in entries)
        label = f"{low}" if low == high else (f"{low} to {high}" if high < 100000 else f"{low} or more")
        spread = sorted(entry["buffers"] for entry in entries)
        output.append([label, number(len(entries)), number(sum(len(entry["sinks"]) for entry in entries)),
                       number(buffers), number(floor), f"{spread[0]} to {spread[-1]}"])
    output.append(["gated", number(len(tree.per_gate)), number(gated_sinks), number(gated_buffers), number(floor_total), ""])
    ungated = sum(tree.buffers.values()) - gated_buffers
    output.append(["ungated tree and trunk", "", number(len(tree.leaf_of) - gated_sinks), number(ungated), "", ""])
    print("\nBuffers behind the pix_clk gates against a fanout-8 floor (one buffer behind the gate, full leaves)\n")
    print(table(output))

    histogram = collections.Counter(tree.leaf_sinks)
    output = [["Sinks per leaf net", "Leaf nets", "Sinks"]]
    for sinks in sorted(histogram):
        output.append([str(sinks), number(histogram[sinks]), number(sinks * histogram[sinks])])
    output.append(["all", number(len(tree.leaf_sinks)), number(sum(tree.leaf_sinks))])
    check(sum(histogram.values()) == len(tree.leaf_sinks), "the leaf histogram loses nets")
    print("\npix_clk sinks per leaf net\n")
    print(table(output))

    distances, spans = [], []
    for gate, entry in tree.per_gate.items():
        points = [layout.location[inst] for inst in entry["sinks"] if inst in layout.location]
        if not points or gate not in layout.location:
            continue
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        gate_x, gate_y = layout.location[gate]
        distances.append(abs(gate_x - x) + abs(gate_y - y))
        spans.append(layout.span([(inst, "") for inst in entry["sinks"]]))
    output = [["Gate placement (um)", "10%", "50%", "90%", "max"]]
    output.append(["gate to its sinks' centroid"] + [figure(v, 0) for v in quantiles(distances)] + [figure(max(distances), 0)])
    output.append(["sinks' half-perimeter"] + [figure(v, 0) for v in quantiles(spans)] + [figure(max(spans), 0)])
    print("\npix_clk gates against their sinks, Manhattan distance\n")
    print(table(output))

    if status:
        print("\nFAIL: a table does not add up")
    return status


if __name__ == "__main__":
    sys.exit(main())
