#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a netlist and checks it at the chain's end.

  scan_shift.py --chains CHAINS --simulator COMMAND --work FOLDER --sdc SHIFT_SDC [--expect-failure CHAIN]
                SOURCES...

COMMAND is the simulator's command line up to its file list. The chain
lengths come from the stitcher's chain file, and the run fails unless every
chain reports its whole pattern back. Both clocks run at the period of
pix_clk in the shift mode's constraints SHIFT_SDC, which must give cfg_clk
the same period, and the run fails unless the testbench reports it back. With --expect-failure, for a netlist
with one chain cut, it passes only if that chain alone fails.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys

import clock_period

CHAINS = 9
TIMEOUT_SECONDS = 900


def chain_lengths(path):
    if not os.path.isfile(path):
        sys.exit(f"scan shift: no chain file {path}")
    lengths = {}
    members = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                current = int(words[1])
                lengths[current] = int(words[-1])
                members[current] = 0
            elif current is not None:
                members[current] += 1
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"scan shift: {path} lists chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    for chain, length in lengths.items():
        if length != members[chain] or length < 1:
            sys.exit(f"scan shift: chain {chain} gives length {length} but lists {members[chain]} flops")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--expect-failure", type=int)
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    lengths = chain_lengths(arguments.chains)
    period = clock_period.sdc_period(arguments.sdc)
    if period is None or clock_period.sdc_period(arguments.sdc, "cfg_clk") != period:
        sys.exit(f"scan shift FAIL: {arguments.sdc} gives no single shift period for pix_clk and cfg_clk")
    for source in arguments.sources:
        if not os.path.isfile(source):
            sys.exit(f"scan shift: no file {source}")

    os.makedirs(arguments.work, exist_ok=True)
    file_list = os.path.join(arguments.work, "scan_shift.f")
    with open(file_list, "w") as handle:
        for source in arguments.sources:
            handle.write(os.path.abspath(source) + "\n")
    command = shlex.split(arguments.simulator) + ["-f", file_list]
    command += [f"+length_{chain}={lengths[chain]}" for chain in range(CHAINS)] + [f"+period_ns={period}"]

    log_path = os.path.join(arguments.work, "scan_shift.log")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_SECONDS)
        except subprocess.TimeoutExpired:
            sys.exit(f"scan shift: the simulation ran past {TIMEOUT_SECONDS} s, see {log_path}")
        except OSError as error:
            sys.exit(f"scan shift: the simulator could not start: {error}")
    with open(log_path) as log:
        text = log.read()

    passed = {}
    for match in re.finditer(r"^scan chain (\d+): length (\d+), (\d+) of (\d+) pattern bits matched, (PASS|FAIL)$", text, re.M):
        chain, length, matched, total, verdict = match.groups()
        print(match.group(0))
        passed[int(chain)] = verdict == "PASS" and int(length) == lengths[int(chain)] and matched == total
    summary = re.search(r"^scan shift: (\d+) chains, (\d+) failed$", text, re.M)

    seen = clock_period.seen_periods(text, r"^scan shift: shift clock period ([0-9.]+) ns$")
    if seen:
        print(f"scan shift: shift clock period {seen[0]:.3f} ns")

    failures = []
    if summary is None:
        failures.append("no summary line")
    if len(seen) != 1:
        failures.append("no shift clock period reported")
    elif clock_period.differs(seen[0], period):
        failures.append(f"shifted at {seen[0]:.3f} ns, not at the {period:.3f} ns of {arguments.sdc}")
    for chain in range(CHAINS):
        if chain not in passed:
            failures.append(f"no result for chain {chain}")
        elif passed[chain] == (chain == arguments.expect_failure):
            failures.append(f"chain {chain} {'passed' if passed[chain] else 'failed'}")
    if arguments.expect_failure is None and result.returncode != 0:
        failures.append(f"the simulator exited with {result.returncode}")
    if failures:
        sys.exit(f"scan shift FAIL: {', '.join(failures)} (log {log_path})")
    if arguments.expect_failure is not None:
        print(f"scan shift PASS: the cut in chain {arguments.expect_failure} was found at a shift period of "
              f"{seen[0]:.3f} ns")
    else:
        print(f"scan shift PASS: {CHAINS} chains of {min(lengths.values())} to {max(lengths.values())} flops "
              f"at a shift period of {seen[0]:.3f} ns")


if __name__ == "__main__":
    main()
