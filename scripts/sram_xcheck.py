#!/usr/bin/env python3
"""Runs one case of the top-level testbench on a netlist from power-up, and fails where an SRAM is enabled with an unknown pin.

  sram_xcheck.py --simulator COMMAND --work FOLDER --case NAME --netlist NETLIST --design FILE
                 [--cut-reset NET] SOURCES...

COMMAND is the simulator's command line up to its file list. SOURCES are the
cell and SRAM models, the testbench and the probe, and the netlist is placed
behind the models. The testbench runs pix_clk at the period that the design
description FILE gives, and the run fails unless every macro's clock shows
that period. --cut-reset copies the netlist into FOLDER with the reset
of the flop that drives NET tied off, and the run then passes only if the
copy shows an SRAM with an unknown enable.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys

import clock_period

TIMEOUT_SECONDS = 600
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SUMMARY = re.compile(r"^sram xcheck: (\S+): (\d+) edges, (\d+) of them before the reset ends, "
                     r"(\d+) reads and (\d+) writes after it, (\d+) with an unknown pin$", re.M)
PERIOD = re.compile(r"^sram xcheck: (\S+): clock period ([0-9.]+) ns$", re.M)


def macros_of(netlist):
    """Names of the SRAM instances in a flat netlist."""
    with open(netlist) as handle:
        text = handle.read()
    return [name.lstrip("\\") for name in re.findall(r"^\s*RM_IHPSG13_\w+\s+(\\\S+|\w+)\s*\(", text, re.M)]


def cut_reset(netlist, net, folder):
    """Ties the reset input of the flop whose output is NET to its inactive level."""
    with open(netlist) as handle:
        statements = handle.read().split(";\n")
    driver = re.compile(r"\.Q\(\s*\\?" + re.escape(net) + r"\s*\)")
    for index, statement in enumerate(statements):
        if driver.search(statement):
            changed = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", statement, count=1)
            if changed == statement:
                sys.exit(f"sram xcheck: the flop that drives {net} has no reset input")
            statements[index] = changed
            copy = os.path.join(folder, "netlist_cut.v")
            with open(copy, "w") as handle:
                handle.write(";\n".join(statements))
            print(f"sram xcheck: reset of the flop that drives {net} tied off in {copy}")
            return copy
    sys.exit(f"sram xcheck: no flop drives {net} in {netlist}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--cut-reset")
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    for source in [arguments.netlist] + arguments.sources:
        if not os.path.isfile(source):
            sys.exit(f"sram xcheck: no file {source}")
    if not os.path.isfile(os.path.join(REPOSITORY, "tests", "cases", arguments.case, "meta.hex")):
        sys.exit(f"sram xcheck: no testbench case {arguments.case}")
    period = clock_period.design_period(arguments.design)
    if period is None:
        sys.exit(f"sram xcheck FAIL: no pix_clk period in {arguments.design}")
    os.makedirs(arguments.work, exist_ok=True)
    netlist = os.path.abspath(arguments.netlist)
    macros = macros_of(netlist)
    if not macros:
        sys.exit(f"sram xcheck: no SRAM in {netlist}")
    if arguments.cut_reset:
        netlist = cut_reset(netlist, arguments.cut_reset, arguments.work)

    # models first, then the netlist, then the testbench and the probe
    sources = [os.path.abspath(source) for source in arguments.sources]
    models = [source for source in sources if not source.endswith(".sv")]
    benches = [source for source in sources if source.endswith(".sv")]
    file_list = os.path.join(arguments.work, "sram_xcheck.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(models + [netlist] + benches) + "\n")
    command = shlex.split(arguments.simulator) + ["-f", file_list, f"+test={arguments.case}", f"+period_ns={period}"]

    log_path = os.path.join(arguments.work, "sram_xcheck.log")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=REPOSITORY,
                                    timeout=TIMEOUT_SECONDS)
        except subprocess.TimeoutExpired:
            sys.exit(f"sram xcheck FAIL: the simulation ran past {TIMEOUT_SECONDS} s, see {log_path}")
        except OSError as error:
            sys.exit(f"sram xcheck FAIL: the simulator could not start: {error}")
    with open(log_path) as log:
        text = log.read()

    for line in re.findall(r"^sram xcheck: .*$", text, re.M):
        print(line)
    bench = re.search(r"^BENCH (PASS|FAIL.*)$", text, re.M)
    print(f"sram xcheck: case {arguments.case}, testbench {'BENCH ' + bench.group(1) if bench else 'without a result'}")

    # one summary for every macro of the netlist, each with edges and accesses
    summaries = {match.group(1): [int(value) for value in match.groups()[1:]] for match in SUMMARY.finditer(text)}
    missing = [macro for macro in macros if macro not in summaries]
    if missing or bench is None:
        sys.exit(f"sram xcheck FAIL: no result for {', '.join(missing) or 'the testbench'} "
                 f"(simulator exit {result.returncode}, log {log_path})")
    idle = [macro for macro in macros if summaries[macro][0] == 0 or summaries[macro][2] == 0
            or summaries[macro][3] == 0]
    if idle:
        sys.exit(f"sram xcheck FAIL: no edge, read or write after reset at {', '.join(idle)}")

    # the clock of every macro at the design's period
    periods = {match.group(1): float(match.group(2)) for match in PERIOD.finditer(text)}
    unclocked = [macro for macro in macros if macro not in periods]
    if unclocked:
        sys.exit(f"sram xcheck FAIL: no clock period reported for {', '.join(unclocked)} (log {log_path})")
    off = [macro for macro in macros if clock_period.differs(periods[macro], period)]
    if off:
        sys.exit(f"sram xcheck FAIL: {', '.join(f'{macro} clocked at {periods[macro]:.3f} ns' for macro in off)}, "
                 f"not at the {period:.3f} ns of {arguments.design}")
    seen = max(periods[macro] for macro in macros)
    failing = [macro for macro in macros if summaries[macro][4] != 0]

    if arguments.cut_reset:
        enables = re.findall(r"^sram xcheck: (\S+) at (\S+) ns, .*enable unknown", text, re.M)
        if not enables:
            sys.exit(f"sram xcheck FAIL: no unknown enable with the reset of {arguments.cut_reset} cut")
        first = min(float(time) for name, time in enables)
        print(f"sram xcheck PASS: the copy without the reset of {arguments.cut_reset} was rejected, "
              f"unknown enable at {len(set(name for name, time in enables))} macros from {first:.3f} ns, "
              f"clock period {seen:.3f} ns")
        return
    if result.returncode != 0 or failing or not bench.group(1) == "PASS":
        total = sum(summaries[macro][4] for macro in macros)
        sys.exit(f"sram xcheck FAIL: {total} edges with an unknown pin at {', '.join(failing) or 'no macro'}, "
                 f"simulator exit {result.returncode} (log {log_path})")
    edges = min(summaries[macro][0] for macro in macros)
    print(f"sram xcheck PASS: {len(macros)} macros, no access with an unknown pin in {edges} edges "
          f"at a clock period of {seen:.3f} ns")


if __name__ == "__main__":
    main()
