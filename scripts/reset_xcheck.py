#!/usr/bin/env python3
"""Applies both resets with the clocks running and idle inputs, and fails on any unknown control output after them.

  reset_xcheck.py --simulator COMMAND --work FOLDER [--drop-reset SIGNAL] SOURCES...

COMMAND is the simulator's command line up to its file list. --drop-reset
copies the source that resets SIGNAL into FOLDER without that reset, and the
run then passes only if the copy shows an unknown output.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys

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
    parser.add_argument("--drop-reset")
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    for source in arguments.sources:
        if not os.path.isfile(source):
            sys.exit(f"reset xcheck: no file {source}")
    os.makedirs(arguments.work, exist_ok=True)
    sources = [os.path.abspath(source) for source in arguments.sources]
    if arguments.drop_reset:
        sources = drop_reset(sources, arguments.drop_reset, arguments.work)

    file_list = os.path.join(arguments.work, "reset_xcheck.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(sources) + "\n")
    command = shlex.split(arguments.simulator) + ["-f", file_list]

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

    if arguments.drop_reset:
        if unknown == 0:
            sys.exit(f"reset xcheck FAIL: no unknown output with the reset of {arguments.drop_reset} removed")
        print(f"reset xcheck PASS: the copy without the reset of {arguments.drop_reset} was rejected")
        return
    if result.returncode != 0 or unknown != 0:
        sys.exit(f"reset xcheck FAIL: {unknown} unknown samples, simulator exit {result.returncode} (log {log_path})")
    print(f"reset xcheck PASS: {summary.group(1)} control outputs known in {summary.group(2)} samples after reset")


if __name__ == "__main__":
    main()
