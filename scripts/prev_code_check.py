#!/usr/bin/env python3
"""Runs every run of the top-level testbench on the RTL with the previous-code monitor bound in, and fails unless each run passes with uses checked.

  prev_code_check.py --simulator COMMAND --work FOLDER [--design FILE] [--rtl FOLDER] [--dump FOLDER]
                     [--timeout S] SOURCES...

COMMAND is the simulator's command line up to the name of its top, which the
script adds with the file list. SOURCES are the SRAM and cell models and the
monitor. The design description (design.json unless --design names another)
gives the RTL files, the testbench's top, files and runs, and the period of
pix_clk, which is added last to each run's plusargs. A run fails unless the
monitor reports that period at the row cache's clock. --rtl takes the
RTL files from another folder (a copy of the RTL), and --dump writes each
run's port dump there, for which SOURCES must hold the dump module.
--timeout limits each run (300 s).
"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

import clock_period

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FIELDS = ["edges", "reads", "writes", "row_zero_writes", "pixcode_writes", "uses", "top_beats",
          "first_beats", "blends", "failures"]
SUMMARY = re.compile(r"^prev code check: (\d+) edges, (\d+) reads, (\d+) writes \((\d+) from read row 0\), "
                     r"(\d+) pixel and code writes, (\d+) uses checked, (\d+) beats of row 1, "
                     r"(\d+) beats of row 0, (\d+) blends checked, (\d+) failures$", re.M)


def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9]+", "_", plusargs.replace("+test=", "")).strip("_")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default=os.path.join(REPOSITORY, "design.json"))
    parser.add_argument("--rtl", default=os.path.join(REPOSITORY, "rtl"))
    parser.add_argument("--dump")
    parser.add_argument("--timeout", type=float, default=300)
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as handle:
            design = json.load(handle)
        bench = design["bench"]
        top = bench["top"]
        runs = bench["plusargs"]
        names = [os.path.basename(name) for name in design["files"]]
        bench_files = [os.path.join(REPOSITORY, name) for name in bench["files"]]
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        sys.exit(f"prev code check FAIL: no testbench, runs or files in {arguments.design}: {error!r}")
    period = clock_period.design_period(arguments.design)
    if period is None:
        sys.exit(f"prev code check FAIL: no pix_clk period in {arguments.design}")
    rtl = [os.path.join(os.path.abspath(arguments.rtl), name) for name in names]
    sources = [os.path.abspath(source) for source in arguments.sources]
    for source in rtl + bench_files + sources:
        if not os.path.isfile(source):
            sys.exit(f"prev code check FAIL: no file {source}")
    if not runs:
        sys.exit(f"prev code check FAIL: {arguments.design} lists no testbench run")

    os.makedirs(arguments.work, exist_ok=True)
    if arguments.dump:
        os.makedirs(arguments.dump, exist_ok=True)
    file_list = os.path.join(arguments.work, "prev_code_check.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(rtl + bench_files + sources) + "\n")

    unjudged = []
    failing = []
    periods = []
    totals = dict.fromkeys(FIELDS, 0)
    first_error = None
    for plusargs in runs:
        name = run_name(plusargs)
        log_path = os.path.join(arguments.work, name + ".log")
        command = shlex.split(arguments.simulator) + [top, "-f", file_list] + plusargs.split() + [f"+period_ns={period}"]
        dump_path = None
        if arguments.dump:
            dump_path = os.path.join(os.path.abspath(arguments.dump), name + ".dump")
            if os.path.exists(dump_path):
                os.remove(dump_path)
            command.append(f"+port_dump={dump_path}")
        with open(log_path, "w") as log:
            log.write(" ".join(command) + "\n")
            log.flush()
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=REPOSITORY,
                                        timeout=arguments.timeout)
            except subprocess.TimeoutExpired:
                print(f"prev code check: {name}: ran past {arguments.timeout:g} s, see {log_path}")
                unjudged.append(name)
                continue
            except OSError as error:
                sys.exit(f"prev code check FAIL: the simulator could not start: {error}")
        with open(log_path) as log:
            text = log.read()

        summary = SUMMARY.search(text)
        bench = re.search(r"^BENCH (PASS|FAIL.*)$", text, re.M)
        if summary is None or bench is None:
            print(f"prev code check: {name}: no {'summary of the monitor' if summary is None else 'testbench result'} "
                  f"(simulator exit {result.returncode}, log {log_path})")
            unjudged.append(name)
            continue
        if dump_path and not os.path.isfile(dump_path):
            print(f"prev code check: {name}: no port dump {dump_path}")
            unjudged.append(name)
            continue
        seen = clock_period.seen_periods(text, r"^prev code check: clock period ([0-9.]+) ns$")
        if len(seen) != 1:
            print(f"prev code check: {name}: no clock period reported (log {log_path})")
            unjudged.append(name)
            continue
        periods.append(seen[0])
        figures = dict(zip(FIELDS, (int(value) for value in summary.groups())))
        for field in FIELDS:
            totals[field] += figures[field]
        faults = []
        if figures["failures"]:
            faults.append(f"{figures['failures']} failures")
            error = re.search(r"^.*prev code check: at .*$", text, re.M)
            if error and first_error is None:
                first_error = f"{name}: {error.group(0)}"
        if bench.group(1) != "PASS":
            faults.append("BENCH " + bench.group(1))
        if result.returncode != 0:
            faults.append(f"simulator exit {result.returncode}")
        if clock_period.differs(seen[0], period):
            faults.append(f"clocked at {seen[0]:.3f} ns, not {period:.3f} ns")
        idle = [field for field in ("edges", "reads", "writes", "uses", "blends") if figures[field] == 0]
        if idle:
            faults.append("no " + ", ".join(idle))
        print(f"prev code check: {name}: {figures['edges']} edges, {figures['reads']} reads, "
              f"{figures['writes']} writes ({figures['row_zero_writes']} from read row 0), {figures['uses']} uses "
              f"checked, {figures['top_beats']} beats of row 1, {figures['blends']} blends, clock {seen[0]:.3f} ns, "
              f"{'; '.join(faults) if faults else 'pass'}")
        if faults:
            failing.append((name, figures["failures"] > 0))

    if unjudged:
        sys.exit(f"prev code check FAIL: {len(unjudged)} of {len(runs)} runs could not be judged: {', '.join(unjudged)}")
    caught = [name for name, by_monitor in failing if by_monitor]
    if caught:
        if first_error:
            print(f"prev code check: first failure in {first_error}")
        sys.exit(f"prev code check FAIL: the monitor failed in {len(caught)} of {len(runs)} runs "
                 f"({totals['failures']} failures): {', '.join(caught)}")
    if failing:
        sys.exit(f"prev code check FAIL: {len(failing)} of {len(runs)} runs failed: {', '.join(name for name, _ in failing)}")
    print(f"prev code check PASS: {len(runs)} runs, {totals['uses']} uses of a previous-code word checked, "
          f"{totals['reads']} reads and {totals['writes']} writes, {totals['blends']} blends with no stale word, "
          f"at a clock period of {max(periods):.3f} ns")


if __name__ == "__main__":
    main()
