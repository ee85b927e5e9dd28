#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys
import tomllib

CODED = re.compile(r"^\s*(?:\[(?:WARNING|ERROR)\s+([A-Z]+-\d+)\]|(?:Warning|Error):\s*\[([A-Z]+-\d+)\])")
UNCODED = re.compile(r"^\s*(?:\[(?:WARNING|ERROR)\b|(?:Warning|WARNING|Error|ERROR)\s*:)|(?<![\w/.-])(?:warning|error)s?\b[^/]*$",
                     re.IGNORECASE)
NOT_A_MESSAGE = re.compile(r"^\s*(\[INFO\b|Note:|wrote |read |generated-by:)")


def flow_stages(makefiles):
    # every stage log that the flow writes into the main build, in the order of
    # the make files; a variant build such as a metal-only ECO is checked by name
    stages = []
    for path in makefiles:
        with open(path) as handle:
            text = handle.read()
        for found in re.finditer(r"\$\(BUILD\)/logs/(\w+)\.log|call lay_out,[^,]+,(\w+)(\$\*)?", text):
            name = found.group(1) or found.group(2)
            names = [name]
            if found.group(3):
                modes = sorted(os.path.basename(sdc)[:-4] for sdc in glob.glob("constraints/*.sdc"))
                names = [name + mode for mode in modes]
            stages += [name for name in names if name not in stages]
    return stages


def load_table(path, doc_path, design):
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    with open(doc_path) as handle:
        doc = handle.read()
    problems = []
    # a class that names a design holds for that design alone
    classes = [entry for entry in table.get("class", []) if entry.get("design", design) == design]
    for entry in classes:
        entry["match_re"] = re.compile(entry["match"]) if "match" in entry else None
        entry["pattern_re"] = re.compile(entry["pattern"]) if "pattern" in entry else None
        if ("code" in entry) == ("pattern" in entry):
            problems.append(f"{entry['key']}: give either code or pattern")
        if f"``{entry['key']}``" not in doc:
            problems.append(f"{entry['key']}: no disposition in {doc_path}")
    return table, classes, problems


def classify(line, classes):
    # the class of a warning or error line, or None for other lines
    coded = CODED.match(line)
    if coded:
        code = coded.group(1) or coded.group(2)
        return code, [entry for entry in classes if entry.get("code") == code]
    if NOT_A_MESSAGE.match(line) or not UNCODED.search(line):
        return None, []
    for entry in classes:
        if entry["pattern_re"] and entry["pattern_re"].search(line):
            return entry.get("label", entry["key"]), [entry]
    return "no code", []


def check_stage(stage, log_path, classes):
    counts = collections.Counter()
    keys = {}
    failures = []
    with open(log_path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            name, entries = classify(line, classes)
            if name is None:
                continue
            counts[name] += 1
            where = f"{os.path.basename(log_path)}:{number}: {line}"
            if not entries:
                keys[name] = "-"
                failures.append(f"{stage}: class {name} has no disposition: {where}")
                continue
            entry = entries[0]
            keys[name] = entry["key"]
            if stage not in entry["stages"]:
                failures.append(f"{stage}: class {name} ({entry['key']}) is not expected in this stage: {where}")
            elif entry["match_re"] and not entry["match_re"].search(line):
                failures.append(f"{stage}: class {name} ({entry['key']}) at an instance outside its disposition: {where}")
    for name, count in counts.items():
        entries = [entry for entry in classes if entry["key"] == keys[name]]
        if entries and stage in entries[0]["stages"] and count > entries[0]["stages"][stage]:
            failures.append(f"{stage}: class {name} ({keys[name]}) has {count} instances, "
                            f"its disposition covers {entries[0]['stages'][stage]}")
    return counts, keys, failures


def main():
    parser = argparse.ArgumentParser(description="holds the warnings of the stage logs to their dispositions")
    parser.add_argument("--table", required=True)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--logs", required=True, help="folder of the stage logs, STAGE.log")
    parser.add_argument("--stages", default="all",
                        help="stage names, a set of the table such as ci, or all the stages of the flow")
    parser.add_argument("--flow", nargs="+", default=["tools/tools.mk", "Makefile"],
                        help="make files whose stage logs make up all")
    parser.add_argument("--design", default="turtledove_hdr", help="the design whose logs these are")
    arguments = parser.parse_args()

    table, classes, failures = load_table(arguments.table, arguments.doc, arguments.design)
    stages = []
    every_stage = False
    for word in arguments.stages.split():
        if word == "all":
            every_stage = True
            stages += flow_stages(arguments.flow)
        else:
            stages += table["stages"].get(word, [word])

    # a log of a stage that the flow no longer or not yet names
    if every_stage and os.path.isdir(arguments.logs):
        for log in sorted(glob.glob(os.path.join(arguments.logs, "*.log"))):
            stage = os.path.basename(log)[:-4]
            if stage not in stages:
                failures.append(f"{stage}: log of a stage that the make files do not write ({log})")

    print(f"{'class':<24} {'stage':<18} {'count':>5}  disposition")
    seen = set()
    for stage in stages:
        log_path = os.path.join(arguments.logs, f"{stage}.log")
        if not os.path.isfile(log_path):
            failures.append(f"{stage}: log missing ({log_path})")
            print(f"{'-':<24} {stage:<18} {'-':>5}  log missing")
            continue
        counts, keys, stage_failures = check_stage(stage, log_path, classes)
        failures += stage_failures
        for name in sorted(counts):
            print(f"{name:<24} {stage:<18} {counts[name]:>5}  {keys[name]}")
            seen.add(keys[name])
        if not counts:
            print(f"{'-':<24} {stage:<18} {0:>5}  no warnings")

    # dispositions of these stages that no log showed, for the table's upkeep
    unused = [entry["key"] for entry in classes
              if entry["key"] not in seen and any(stage in entry["stages"] for stage in stages)]
    if unused:
        print("not seen in these logs: " + " ".join(unused))

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"warnings: {len(stages)} stages, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
