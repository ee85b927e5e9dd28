#!/usr/bin/env python3
"""Signal pins of a final DEF as place_pin commands, so that a later layout keeps every pin where the released one has it."""

import argparse
import re
import sys

PIN = re.compile(r"-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", re.S)
SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--source", required=True, help="what the DEF is, for the file's first line")
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"FAIL: {arguments.def_file} has no units or no PINS section")
    dbu = int(units.group(1))

    lines = [f"# written by scripts/freeze_pins.py from {arguments.source}; do not edit"]
    count = 0
    for match in PIN.finditer(section.group(2)):
        name, body = match.groups()
        if "+ SPECIAL" in body:
            continue
        shapes = SHAPE.findall(body)
        placement = PLACEMENT.search(body)
        if len(shapes) != 1 or not placement:
            sys.exit(f"FAIL: pin {name} has {len(shapes)} shapes or no placement")
        layer, x1, y1, x2, y2 = shapes[0]
        x, y, orient = placement.groups()
        if orient != "N" or int(x1) != -int(x2) or int(y1) != -int(y2):
            sys.exit(f"FAIL: pin {name} is not a shape centred on its placement")
        width = (int(x2) - int(x1)) / dbu
        height = (int(y2) - int(y1)) / dbu
        lines.append(f"place_pin -pin_name {{{name.replace(chr(92), '')}}} -layer {layer} "
                     f"-location {{{int(x) / dbu:.3f} {int(y) / dbu:.3f}}} -pin_size {{{width:.3f} {height:.3f}}}")
        count += 1
    if count == 0:
        sys.exit("FAIL: no signal pins")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{count} signal pins written to {arguments.output}")


if __name__ == "__main__":
    main()
