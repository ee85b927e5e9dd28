#!/usr/bin/env python3
"""Runs every run of the top-level testbench from a random two-state start of the design, on the RTL or on a netlist, and fails unless each run passes.

  random_start_runs.py --simulator COMMAND --work FOLDER [--netlist NETLIST | --rtl FOLDER] [--jobs N] [--timeout S] SOURCES...

COMMAND is the simulator's command line up to its file list, with the
options of the random start. SOURCES are the cell and SRAM models, the
testbench and the reset start probe. Without --netlist the design is the RTL
of rtl/rtl.f, taken from another folder (a copy of the RTL) with --rtl. A
netlist is placed behind the models, with NETLIST defined for the probe. The runs and their plusargs are those of the testbench in
design.json, with the first clock's period added last. --jobs runs that many
at once, and --timeout limits each run (900 s).
"""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROBE = re.compile(r"^reset start probe: synchronized pixel reset (released|asserted) at the start, write-back count "
                   r"(\d+) at the start, (\d+) at (\S+) ns when it is first released, write_idle (\S+)$", re.M)
TIME_OUT = re.compile(r"time-out after (\d+) us, (\d+) of (\d+) beats accepted, (\d+) of (\d+) output beats")


def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9]+", "_", plusargs.replace("+test=", "")).strip("_")


def simulate(command, log_path, timeout):
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=REPOSITORY, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--rtl", default=os.path.join(REPOSITORY, "rtl"))
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=900)
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    with open(os.path.join(REPOSITORY, "design.json")) as handle:
        design = json.load(handle)
    runs = design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    if not runs:
        sys.exit("random start FAIL: design.json lists no testbench run")
    sources = [os.path.abspath(source) for source in arguments.sources]
    models = [source for source in sources if not source.endswith(".sv")]
    benches = [source for source in sources if source.endswith(".sv")]
    if arguments.netlist:
        design_files = ["+define+NETLIST", os.path.abspath(arguments.netlist)]
    else:
        with open(os.path.join(REPOSITORY, "rtl", "rtl.f")) as handle:
            design_files = [os.path.join(os.path.abspath(arguments.rtl), os.path.basename(line.split("//")[0].strip()))
                            for line in handle if line.split("//")[0].strip()]
    for source in [name for name in design_files if not name.startswith("+")] + sources:
        if not os.path.isfile(source):
            sys.exit(f"random start FAIL: no file {source}")

    os.makedirs(arguments.work, exist_ok=True)
    file_list = os.path.join(arguments.work, "random_start.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(models + design_files + benches) + "\n")

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        for plusargs in runs:
            name = run_name(plusargs)
            command = shlex.split(arguments.simulator) + ["-f", file_list] + plusargs.split() + [f"+period_ns={period}"]
            log_path = os.path.join(arguments.work, name + ".log")
            jobs[name] = (log_path, pool.submit(simulate, command, log_path, arguments.timeout))
    try:
        statuses = {name: future.result() for name, (log_path, future) in jobs.items()}
    except OSError as error:
        sys.exit(f"random start FAIL: the simulator could not start: {error}")

    unjudged = []
    failing = []
    for name, (log_path, _) in jobs.items():
        status = statuses[name]
        if status is None:
            print(f"random start: {name}: ran past {arguments.timeout:g} s, see {log_path}")
            unjudged.append(name)
            continue
        with open(log_path) as log:
            text = log.read()
        bench = re.search(r"^BENCH (PASS|FAIL.*)$", text, re.M)
        probe = PROBE.search(text)
        if bench is None or probe is None:
            print(f"random start: {name}: no {'testbench result' if bench is None else 'line of the reset start probe'} "
                  f"(simulator exit {status}, log {log_path})")
            unjudged.append(name)
            continue
        start, start_count, release_count, release_ns, write_idle = probe.groups()
        state = (f"pixel reset {start} at the start, write-back count {start_count} at the start and "
                 f"{release_count} at its first release ({float(release_ns):.1f} ns)")
        if bench.group(1) == "PASS" and status == 0:
            print(f"random start: {name}: pass, {state}")
            continue
        hang = TIME_OUT.search(text)
        if hang:
            outcome = f"hangs, {hang.group(2)} of {hang.group(3)} beats accepted by the time-out of {hang.group(1)} us"
        else:
            outcome = f"BENCH {bench.group(1)}, simulator exit {status}"
        print(f"random start: {name}: {outcome}, {state}")
        failing.append(name)

    design_name = os.path.basename(arguments.netlist) if arguments.netlist else "the RTL"
    if unjudged:
        sys.exit(f"random start FAIL: {len(unjudged)} of {len(runs)} runs on {design_name} could not be judged: "
                 f"{', '.join(unjudged)}")
    if failing:
        sys.exit(f"random start FAIL: {len(failing)} of {len(runs)} runs on {design_name} failed: {', '.join(failing)}")
    print(f"random start PASS: {len(runs)} runs on {design_name}")


if __name__ == "__main__":
    main()
