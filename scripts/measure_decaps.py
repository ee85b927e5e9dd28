#!/usr/bin/env python3
"""Decap cells of a placed DEF and their capacitance, simulated from the kit's netlist."""
import argparse
import math
import os
import re
import subprocess
import sys
import tempfile

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
MODELS = os.path.join(KIT, "libs.tech", "ngspice")
NETLIST = os.path.join(KIT, "libs.ref", "sg13g2_stdcell", "spice", "sg13g2_stdcell.spice")
FREQUENCY = 1e6


def count_decaps(def_file):
    counts = {}
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(sg13g2_decap_\d+)\s", line)
                if match:
                    counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


# The capacitance between VDD and VSS at the typical corner, from the
# imaginary part of the supply current at 1 MHz.
def capacitance(masters, voltage):
    with tempfile.TemporaryDirectory() as work:
        with open(os.path.join(work, ".spiceinit"), "w") as init:
            for model in ("psp103.osdi", "psp103_nqs.osdi"):
                init.write(f"osdi {os.path.join(MODELS, 'osdi', model)}\n")
        lines = ["* decap capacitance",
                 f".lib {os.path.join(MODELS, 'models', 'cornerMOSlv.lib')} mos_tt",
                 f".include {NETLIST}"]
        for index, master in enumerate(masters):
            lines += [f"x{index} supply{index} 0 {master}",
                      f"v{index} supply{index} 0 dc {voltage} ac 1"]
        lines += [".control", f"ac lin 1 {FREQUENCY} {FREQUENCY}"]
        lines += [f"print imag(i(v{index}))" for index in range(len(masters))]
        lines += [".endc", ".end"]
        with open(os.path.join(work, "decap.sp"), "w") as deck:
            deck.write("\n".join(lines) + "\n")
        result = subprocess.run(["ngspice", "-b", "decap.sp"], cwd=work, capture_output=True,
                                text=True, timeout=120)
        values = {}
        for match in re.finditer(r"imag\(i\(v(\d+)\)\)\s*=\s*(\S+)", result.stdout):
            current = float(match.group(2))
            values[masters[int(match.group(1))]] = -current / (2 * math.pi * FREQUENCY)
        if result.returncode != 0 or len(values) != len(masters):
            sys.exit(f"the simulation of {' '.join(masters)} failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--voltage", type=float, default=1.2)
    arguments = parser.parse_args()

    counts = count_decaps(arguments.def_file)
    if not counts:
        sys.exit(f"no decap cells in {arguments.def_file}")
    values = capacitance(sorted(counts), arguments.voltage)
    total = 0.0
    for master in sorted(counts):
        part = counts[master] * values[master]
        total += part
        print(f"{master:16s} {counts[master]:7d} cells  {values[master] * 1e15:6.1f} fF each  {part * 1e12:8.1f} pF")
    print(f"{'decaps':16s} {sum(counts.values()):7d} cells  {'':15s}  {total * 1e12:8.1f} pF at {arguments.voltage} V")


if __name__ == "__main__":
    main()
