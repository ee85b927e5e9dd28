#!/usr/bin/env python3
"""Small edits of a flat gate-level netlist as the router writes it.

  netlist_edit.py drop-output NETLIST OUT PORT
  netlist_edit.py swap-cell NETLIST OUT FROM_CELL TO_CELL
  netlist_edit.py cut-scan NETLIST OUT CHAINS CHAIN
"""

import re
import sys


def read_statements(path):
    with open(path) as handle:
        text = handle.read()
    return text.split(";\n")


def write_statements(path, statements):
    with open(path, "w") as handle:
        handle.write(";\n".join(statements))


def instance_of(statement):
    match = re.match(r"\s*(\w+)\s+(\\\S+\s|\w+)\s*\(", statement)
    if not match:
        return None, None
    return match.group(1), match.group(2).strip()


def drop_output(statements, port):
    """The port leaves the module header and its driver is kept on a wire."""
    header = statements[0]
    names = re.search(r"\((.*)\)\s*$", header, re.S)
    if not names:
        sys.exit("netlist_edit: no port list in the first statement")
    kept = [name.strip() for name in names.group(1).split(",") if name.strip() != port]
    if len(kept) == len(names.group(1).split(",")):
        sys.exit(f"netlist_edit: no port {port}")
    statements[0] = header[: names.start(1)] + ",\n    ".join(kept) + header[names.end(1):]
    pattern = re.compile(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)" + re.escape(port) + r"$", re.S)
    for index, statement in enumerate(statements):
        if pattern.match(statement):
            statements[index] = pattern.sub(r"\1wire\2" + port, statement)
            return statements
    sys.exit(f"netlist_edit: no declaration of output {port}")


def swap_cell(statements, old, new):
    """The first instance of one cell becomes another with the same pins."""
    for index, statement in enumerate(statements):
        cell, name = instance_of(statement)
        if cell == old:
            statements[index] = statement.replace(old, new, 1)
            print(f"netlist_edit: {name} changed from {old} to {new}")
            return statements
    sys.exit(f"netlist_edit: no instance of {old}")


def cut_scan(statements, chains_path, chain):
    """The scan input of the middle flop of one chain is tied low."""
    members = {}
    current = None
    with open(chains_path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "chain":
                current = int(words[1])
                members[current] = []
            elif words and current is not None:
                members[current].append(words[0].replace("\\[", "[").replace("\\]", "]"))
    if chain not in members or len(members[chain]) < 3:
        sys.exit(f"netlist_edit: chain {chain} is missing or too short")
    target = members[chain][len(members[chain]) // 2]
    for index, statement in enumerate(statements):
        cell, name = instance_of(statement)
        if name is not None and name.lstrip("\\") == target:
            changed = re.sub(r"\.SCD\((.*?)\)(?=\s*[,)])", ".SCD(1'b0)", statement, count=1, flags=re.S)
            if changed == statement:
                sys.exit(f"netlist_edit: {target} has no scan input")
            statements[index] = changed
            print(f"netlist_edit: scan input of {target} (chain {chain}) tied low")
            return statements
    sys.exit(f"netlist_edit: no instance {target}")


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    command, source, target = sys.argv[1:4]
    rest = sys.argv[4:]
    statements = read_statements(source)
    if command == "drop-output" and len(rest) == 1:
        statements = drop_output(statements, rest[0])
    elif command == "swap-cell" and len(rest) == 2:
        statements = swap_cell(statements, rest[0], rest[1])
    elif command == "cut-scan" and len(rest) == 2:
        statements = cut_scan(statements, rest[0], int(rest[1]))
    else:
        sys.exit(__doc__)
    write_statements(target, statements)


if __name__ == "__main__":
    main()
