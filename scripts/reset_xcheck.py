#!/usr/bin/env python3
"""Applies both resets with the clocks running and idle inputs, and fails on any unknown control output after them.

  reset_xcheck.py --simulator COMMAND --work FOLDER --design FILE [--drop-reset SIGNAL] SOURCES...

COMMAND is the simulator's command line up to its file list. The testbench
runs pix_clk at the period that the design description FILE gives, and the
run fails unless it reports that period back. --drop-reset
copies the source that resets SIGNAL into FOLDER without that reset, and the
run then passes only if the copy shows an unknown output.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys

import clock_period

TIMEOUT_SECONDS = 600


def drop_reset(sources, signal, folder):
    """Removes the reset value of one register from the first source that sets it."""
    branch = re.compile(r"if \(!\w+\) begin\n(.*?)\n\s*end else", re.S)
    assignment = re.compile(r"^\s*" + re.escape(signal) + r"\s*<=[^;]*;\n", re.M)
    for index, source in enumerate(sources):
        if not source.endswith(".sv"):
            continue
        with open(source) as handle:
            text = handle.read()
        for block in branch.finditer(text):
            found = assignment.search(text, block.start(1), block.end(1) + 1)
            if found:
                copy = os.path.join(folder, os.path.basename(source))
                with open(copy, "w") as handle:
                    handle.write(text[: found.start()] + text[found.end():])
                print(f"reset xcheck: reset of {signal} removed in {copy}")
                return sources[:index] + [copy] + sources[index + 1:]
    sys.exit(f"reset xcheck: no reset of {signal} in the sources")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--drop-reset")
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    for source in arguments.sources:
        if not os.path.isfile(source):
            sys.exit(f"reset xcheck: no file {source}")
    period = clock_period.design_period(arguments.design)
    if period is None:
        sys.exit(f"reset xcheck FAIL: no pix_clk period in {arguments.design}")
    os.makedirs(arguments.work, exist_ok=True)
    sources = [os.path.abspath(source) for source in arguments.sources]
    if arguments.drop_reset:
        sources = drop_reset(sources, arguments.drop_reset, arguments.work)

    file_list = os.path.join(arguments.work, "reset_xcheck.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(sources) + "\n")
    command = shlex.split(arguments.simulator) + ["-f", file_list, f"+period_ns={period}"]

    log_path = os.path.join(arguments.work, "reset_xcheck.log")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_SECONDS)
        except subprocess.TimeoutExpired:
            sys.exit(f"reset xcheck: the simulation ran past {TIMEOUT_SECONDS} s, see {log_path}")
        except OSError as error:
            sys.exit(f"reset xcheck: the simulator could not start: {error}")
    with open(log_path) as log:
        text = log.read()

    for line in re.findall(r"^reset xcheck: .*$", text, re.M):
        print(line)
    summary = re.search(r"^reset xcheck: (\d+) outputs, (\d+) samples after reset, (\d+) unknown$", text, re.M)
    if summary is None or int(summary.group(2)) == 0:
        sys.exit(f"reset xcheck FAIL: no result (simulator exit {result.returncode}, log {log_path})")
    unknown = int(summary.group(3))
    seen = clock_period.seen_periods(text, r"^reset xcheck: pix_clk period ([0-9.]+) ns$")
    if len(seen) != 1:
        sys.exit(f"reset xcheck FAIL: the testbench reported no pix_clk period (log {log_path})")
    if clock_period.differs(seen[0], period):
        sys.exit(f"reset xcheck FAIL: pix_clk ran at {seen[0]:.3f} ns, not at the {period:.3f} ns of {arguments.design}")

    if arguments.drop_reset:
        if unknown == 0:
            sys.exit(f"reset xcheck FAIL: no unknown output with the reset of {arguments.drop_reset} removed")
        print(f"reset xcheck PASS: the copy without the reset of {arguments.drop_reset} was rejected "
              f"at a pix_clk period of {seen[0]:.3f} ns")
        return
    if result.returncode != 0 or unknown != 0:
        sys.exit(f"reset xcheck FAIL: {unknown} unknown samples, simulator exit {result.returncode} (log {log_path})")
    print(f"reset xcheck PASS: {summary.group(1)} control outputs known in {summary.group(2)} samples after reset "
          f"at a pix_clk period of {seen[0]:.3f} ns")


if __name__ == "__main__":
    main()
