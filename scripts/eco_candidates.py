#!/usr/bin/env python3
"""Gates of one kind that a spare can take over: same cell, output into one
register's data pin, nearest first."""

import argparse
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def read_def(path):
    cells, places, nets = {}, {}, {}
    section = None
    text = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                section = None
                continue
            if section == "components" and line.lstrip().startswith("- "):
                words = line.split()
                cells[words[1]] = words[2]
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[words[1]] = (int(match.group(1)), int(match.group(2)))
            elif section == "nets":
                text += line
                if line.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)", text)
                    if match:
                        head = re.split(r"\s\+\s", text)[0]
                        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    text = ""
    return cells, places, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("spare")
    parser.add_argument("--unit", default="", help="instance path prefix of the register")
    parser.add_argument("--count", type=int, default=5)
    options = parser.parse_args()

    cells, places, nets = read_def(options.def_file)
    if options.spare not in cells:
        sys.exit(f"eco_candidates: no cell {options.spare} in {options.def_file}")
    master = cells[options.spare]
    inputs = {}
    for net, pins in nets.items():
        for cell, pin in pins:
            if cell in cells and cells[cell] == master and pin not in OUTPUTS:
                inputs.setdefault(cell, {})[pin] = net
    found = []
    for net, pins in nets.items():
        drivers = [cell for cell, pin in pins if pin in OUTPUTS and cells.get(cell) == master]
        loads = [(cell, pin) for cell, pin in pins if pin not in OUTPUTS]
        if len(drivers) != 1 or len(loads) != 1 or drivers[0].startswith("spare_"):
            continue
        load, pin = loads[0]
        if pin != "D" or not load.replace("\\", "").startswith(options.unit):
            continue
        gate = drivers[0]
        (x0, y0), (x1, y1) = places[gate], places[options.spare]
        found.append((abs(x0 - x1) + abs(y0 - y1), gate, net, load, inputs.get(gate, {})))
    if not found:
        sys.exit(f"eco_candidates: no {master} drives a single register data pin")
    for distance, gate, net, load, pins in sorted(found)[:options.count]:
        ins = " ".join(f"{pin}={name}" for pin, name in sorted(pins.items()))
        print(f"{gate} {distance / 1000.0:.1f} um  output {net} -> {load}/D  inputs {ins}")


if __name__ == "__main__":
    main()
