import argparse
import os
import re
import sys

# Every pin must keep its shapes exactly, and the mean clock arrival may
# move by the arrival tolerance, with no clock pin reached later than the
# insertion cap. Port timing follows the placement of the port registers and
# is held to the port budgets by the sign-off, so every arc must be there as
# in release 3.0, and an arc that moves by more than the tolerance is listed
# for the integration notes.
ARRIVAL_TOLERANCE = 0.15
INSERTION_CAP = 2.7
LISTED = 12

CORNERS = ("slow", "fast")
SINKS = ("flops", "SRAMs")
DELAY_TABLES = ("cell_rise", "cell_fall")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
# checks of the clock waveform, not timing of a port
SKIPPED_TIMING_TYPES = ("min_pulse_width", "minimum_period")


class ViewError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")


def read_table(path):
    rows = []
    header = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            continue
        if len(fields) != len(header):
            raise ViewError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
        rows.append(dict(zip(header, fields)))
    if header is None:
        raise ViewError(f"{path} has no header line")
    return rows


def write_table(path, source, header, rows):
    with open(path, "w") as handle:
        handle.write(f"# written by scripts/views_reference.py from {source}\n")
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")


def micrometres(text):
    return f"{float(text):.3f}"


# LEF

def read_lef(path):
    """Macro name, size and the shapes of every pin, by layer."""
    macro = None
    size = None
    pins = {}
    pin = None
    in_port = False
    layer = None
    in_obstruction = False
    for number, raw in enumerate(read_text(path).splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        where = f"{path}:{number}"
        if keyword == "MACRO":
            if macro is not None:
                raise ViewError(f"{where}: a second macro {words[1]}")
            macro = words[1]
        elif macro is None or in_obstruction:
            if in_obstruction and keyword == "END":
                in_obstruction = False
            continue
        elif keyword == "SIZE" and pin is None:
            if len(words) != 4 or words[2] != "BY":
                raise ViewError(f"{where}: unparsed size '{line}'")
            size = (micrometres(words[1]), micrometres(words[3]))
        elif keyword == "PIN" and pin is None:
            pin = words[1]
            if pin in pins:
                raise ViewError(f"{where}: pin {pin} given twice")
            pins[pin] = {"direction": "", "use": "", "shapes": []}
        elif keyword == "OBS" and pin is None:
            in_obstruction = True
        elif pin is not None and not in_port:
            if keyword == "PORT":
                in_port = True
                layer = None
            elif keyword == "END":
                if words[1:] != [pin]:
                    raise ViewError(f"{where}: '{line}' inside pin {pin}")
                pin = None
            elif keyword == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif keyword == "USE":
                pins[pin]["use"] = words[1]
        elif in_port:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and layer is not None and len(words) == 5:
                pins[pin]["shapes"].append((layer,) + tuple(micrometres(word) for word in words[1:]))
            elif keyword == "END" and len(words) == 1:
                in_port = False
            else:
                raise ViewError(f"{where}: unparsed line '{line}' in a port of pin {pin}")
    if macro is None or size is None:
        raise ViewError(f"{path}: no macro with a size")
    if pin is not None or in_port:
        raise ViewError(f"{path}: pin {pin} is not closed")
    if not pins:
        raise ViewError(f"{path}: no pins")
    for name, data in pins.items():
        if not data["shapes"]:
            raise ViewError(f"{path}: pin {name} has no shape")
        data["shapes"].sort()
    return macro, size, pins


def lef_tables(path):
    macro, size, pins = read_lef(path)
    macro_rows = [(macro,) + size]
    pin_rows = []
    for name in sorted(pins):
        data = pins[name]
        for shape in data["shapes"]:
            pin_rows.append((name, data["direction"], data["use"]) + shape)
    return macro_rows, pin_rows


def pins_from_rows(rows):
    pins = {}
    for row in rows:
        pin = pins.setdefault(row["pin"], {"direction": row["direction"], "use": row["use"], "shapes": []})
        pin["shapes"].append((row["layer"], row["x1"], row["y1"], row["x2"], row["y2"]))
    for data in pins.values():
        data["shapes"].sort()
    return pins


def shapes_text(shapes):
    return ", ".join(f"{layer} ({x1} {y1} {x2} {y2})" for layer, x1, y1, x2, y2 in shapes)


def check_pins(arguments):
    reference = arguments.reference
    macro, size, pins = read_lef(arguments.lef)
    released_macro = read_table(os.path.join(reference, "lef_macro.tsv"))
    released = pins_from_rows(read_table(os.path.join(reference, "lef_pins.tsv")))
    if len(released_macro) != 1 or not released:
        raise ViewError(f"{reference}: no macro or no pins in the release tables")
    print(f"pins of {arguments.lef} against release 3.0 ({reference})")
    faults = []

    released_size = (released_macro[0]["width_um"], released_macro[0]["height_um"])
    if macro != released_macro[0]["macro"]:
        faults.append(f"macro {macro}, release 3.0 {released_macro[0]['macro']}")
    if size != released_size:
        faults.append(f"macro size {size[0]} x {size[1]} um, release 3.0 {released_size[0]} x {released_size[1]} um")

    for name in sorted(set(released) - set(pins)):
        faults.append(f"{name} missing from the LEF")
    for name in sorted(set(pins) - set(released)):
        faults.append(f"{name} not in release 3.0")
    same = 0
    for name in sorted(set(pins) & set(released)):
        now = pins[name]
        before = released[name]
        if (now["direction"], now["use"]) != (before["direction"], before["use"]):
            faults.append(f"{name} is {now['direction']} {now['use']}, release 3.0 {before['direction']} {before['use']}")
        if now["shapes"] == before["shapes"]:
            same += 1
            continue
        layers_now = sorted({shape[0] for shape in now["shapes"]})
        layers_before = sorted({shape[0] for shape in before["shapes"]})
        if layers_now != layers_before:
            faults.append(f"{name} on another layer: {shapes_text(now['shapes'])}, release 3.0 "
                          f"{shapes_text(before['shapes'])}")
        else:
            faults.append(f"{name} moved: {shapes_text(now['shapes'])}, release 3.0 {shapes_text(before['shapes'])}")

    print(f"  macro {macro}, {size[0]} x {size[1]} um; {len(pins)} pins, release 3.0 {len(released)}; "
          f"{same} with the same shapes on the same layers")
    for fault in faults:
        print(f"  {fault}  FAIL")
    if faults:
        print(f"PINS FAIL, faults: {len(faults)}")
        return 1
    print("PINS PASS")
    return 0


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_tokens(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise ViewError(f"{path}: unparsed text '{gap.strip()[:40]}'")
        position = match.end()
        yield match.group(0)
    if text[position:].strip():
        raise ViewError(f"{path}: unparsed text at the end")


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = []
        self.groups = []


def parse_liberty(path):
    tokens = list(liberty_tokens(path))
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ViewError(f"{path}: ends inside a group")
        position += 1
        return tokens[position - 1]

    def expect(token):
        found = take()
        if found != token:
            raise ViewError(f"{path}: '{token}' expected, found '{found}'")

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            separator = take()
            if separator == ":":
                value = take()
                group.attributes[name] = unquote(value)
                if position < len(tokens) and tokens[position] == ";":
                    take()
            elif separator == "(":
                arguments = []
                while True:
                    token = take()
                    if token == ")":
                        break
                    if token != ",":
                        arguments.append(unquote(token))
                following = tokens[position] if position < len(tokens) else ""
                if following == "{":
                    take()
                    child = Group(name, arguments)
                    body(child)
                    group.groups.append(child)
                else:
                    if following == ";":
                        take()
                    group.complex.append((name, arguments))
            else:
                raise ViewError(f"{path}: unparsed statement at '{name} {separator}'")

    name = take()
    expect("(")
    arguments = []
    while (token := take()) != ")":
        if token != ",":
            arguments.append(unquote(token))
    expect("{")
    library = Group(name, arguments)
    body(library)
    if name != "library":
        raise ViewError(f"{path}: not a Liberty library")
    return library


def table_values(group, path):
    values = []
    for name, arguments in group.complex:
        if name != "values":
            continue
        for argument in arguments:
            for field in argument.split(","):
                try:
                    values.append(float(field))
                except ValueError:
                    raise ViewError(f"{path}: unparsed value '{field}' in {group.kind}")
    if not values:
        raise ViewError(f"{path}: {group.kind} without values")
    return values


def port_arcs(path):
    """Worst value of every port timing table, keyed by port, related pin,
    timing type, early or late group and table."""
    library = parse_liberty(path)
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, one expected")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(child for child in group.groups if child.kind == "pin")
    if not pins:
        raise ViewError(f"{path}: no pins")
    ports = {}
    arcs = {}
    for pin in pins:
        port = pin.arguments[0]
        ports[port] = pin.attributes.get("direction", "")
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            timing_type = timing.attributes.get("timing_type", "combinational")
            if timing_type in SKIPPED_TIMING_TYPES:
                continue
            # The model gives the early delays of an output in a group of its
            # own, marked with an sdf_cond.
            early = "sdf_cond" in timing.attributes or timing_type.startswith("min_")
            related = timing.attributes.get("related_pin", "-")
            for table in timing.groups:
                if table.kind in CONSTRAINT_TABLES:
                    worst = max(table_values(table, path))
                elif table.kind in DELAY_TABLES:
                    values = table_values(table, path)
                    worst = min(values) if early else max(values)
                else:
                    continue
                group = ("early" if early else "late") if table.kind in DELAY_TABLES else "-"
                key = (port, related, timing_type, group, table.kind)
                if key in arcs:
                    worst = min(worst, arcs[key]) if early and table.kind in DELAY_TABLES else max(worst, arcs[key])
                arcs[key] = worst
    return ports, arcs


ARC_HEADER = ("port", "related_pin", "timing_type", "group", "table", "worst_ns")


def arcs_from_rows(rows):
    return {(row["port"], row["related_pin"], row["timing_type"], row["group"], row["table"]): float(row["worst_ns"])
            for row in rows}


def arc_text(key):
    port, related, timing_type, group, table = key
    source = "" if related == "-" else f" from {related}"
    return f"{port}: {timing_type}{source}, {table if group == '-' else group + ' ' + table}"


def check_port_timing(arguments):
    failed = 0
    print(f"port timing against release 3.0 ({arguments.reference}), arcs moved by more than "
          f"{ARRIVAL_TOLERANCE:.2f} ns listed")
    for corner, path in liberty_arguments(arguments.liberty):
        ports, arcs = port_arcs(path)
        released = arcs_from_rows(read_table(os.path.join(arguments.reference, f"port_timing_{corner}.tsv")))
        if not released:
            raise ViewError(f"{arguments.reference}: no arcs at the {corner} corner")
        released_ports = {key[0] for key in released}
        timed_ports = {key[0] for key in arcs}
        faults = []
        for port in sorted(released_ports - timed_ports):
            faults.append(f"{port} has no timing arc in the {corner} Liberty")
        for key in sorted(set(released) - set(arcs)):
            if key[0] in timed_ports:
                faults.append(f"{arc_text(key)}, missing")
        for key in sorted(set(arcs) - set(released)):
            faults.append(f"{arc_text(key)}, not in release 3.0")
        changes = sorted(((arcs[key] - released[key], key) for key in set(arcs) & set(released)),
                         key=lambda item: (-abs(item[0]), item[1]))
        moved = [(change, key) for change, key in changes if abs(change) > ARRIVAL_TOLERANCE + 5e-7]

        print(f"{corner}: {len(arcs)} arcs of {len(timed_ports)} ports, release 3.0 {len(released)} "
              f"of {len(released_ports)}")
        largest = [(change, key) for change, key in changes[:LISTED] if abs(change) >= 0.0005]
        if largest:
            print(f"  {'port':<24} {'clock':<8} {'timing':<20} {'group':<6} {'table':<16} {'release 3.0':>11} "
                  f"{'now':>7} {'change':>7}")
        else:
            print("  no arc changed by 0.001 ns or more")
        for change, key in largest:
            port, related, timing_type, group, table = key
            print(f"  {port:<24} {related:<8} {timing_type:<20} {group:<6} {table:<16} {released[key]:>11.3f} "
                  f"{arcs[key]:>7.3f} {change:>+7.3f}")
        for change, key in moved:
            print(f"  {arc_text(key)}, moved by {change:+.3f} ns: {released[key]:.3f} to {arcs[key]:.3f} ns  LISTED")
        later = sum(1 for change, key in moved if change > 0)
        print(f"  {corner}: {len(moved)} arcs moved by more than {ARRIVAL_TOLERANCE:.2f} ns, {later} of them to a "
              f"larger value")
        for fault in faults:
            print(f"  {fault}  FAIL")
        failed += len(faults)
    if failed:
        print(f"PORT TIMING FAIL, faults: {failed}")
        return 1
    print("PORT TIMING PASS")
    return 0


def liberty_arguments(values):
    pairs = []
    for value in values:
        corner, separator, path = value.partition("=")
        if not separator or corner not in CORNERS:
            raise ViewError(f"--liberty takes CORNER=FILE with a corner of {', '.join(CORNERS)}, not {value}")
        pairs.append((corner, path))
    if sorted(corner for corner, _ in pairs) != sorted(CORNERS):
        raise ViewError(f"--liberty must name each corner of {', '.join(CORNERS)} once")
    return pairs


# clock arrival

def arrival_rows(paths):
    rows = {}
    for path in paths:
        for row in read_table(path):
            key = (row["corner"], row["sinks"])
            if key in rows:
                raise ViewError(f"{path}: {key[1]} at the {key[0]} corner given twice")
            rows[key] = row
    return rows


def check_clock_arrival(arguments):
    measured = arrival_rows(arguments.arrival)
    released = arrival_rows([os.path.join(arguments.reference, "clock_arrival.tsv")])
    print(f"pix_clk arrival against release 3.0 ({arguments.reference}), mean within {ARRIVAL_TOLERANCE:.2f} ns, "
          f"latest at most {INSERTION_CAP:.1f} ns")
    print(f"  {'corner':<6} {'sinks':<6} {'pins':>6} {'release 3.0 mean':>16} {'mean':>7} {'change':>8} {'min':>7} "
          f"{'max':>7}")
    faults = []
    for corner in CORNERS:
        for sinks in SINKS:
            key = (corner, sinks)
            if key not in released:
                faults.append(f"{sinks} at the {corner} corner missing from the release table")
                continue
            if key not in measured:
                faults.append(f"{sinks} at the {corner} corner not measured")
                continue
            now = measured[key]
            mean = float(now["mean_ns"])
            latest = float(now["max_ns"])
            change = mean - float(released[key]["mean_ns"])
            print(f"  {corner:<6} {sinks:<6} {now['pins']:>6} {float(released[key]['mean_ns']):>16.3f} {mean:>7.3f} "
                  f"{change:>+8.3f} {float(now['min_ns']):>7.3f} {latest:>7.3f}")
            if abs(change) > ARRIVAL_TOLERANCE + 5e-7:
                faults.append(f"{sinks} at the {corner} corner: mean {mean:.3f} ns moved by {change:+.3f} ns from "
                              f"release 3.0's {float(released[key]['mean_ns']):.3f} ns")
            if latest > INSERTION_CAP:
                faults.append(f"{sinks} at the {corner} corner: latest arrival {latest:.3f} ns over {INSERTION_CAP:.1f} ns")
    for fault in faults:
        print(f"  {fault}  FAIL")
    if faults:
        print(f"CLOCK ARRIVAL FAIL, faults: {len(faults)}")
        return 1
    print("CLOCK ARRIVAL PASS")
    return 0


# reference tables

def write_tables(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    source = arguments.source
    macro_rows, pin_rows = lef_tables(arguments.lef)
    write_table(os.path.join(arguments.out, "lef_macro.tsv"), source, ("macro", "width_um", "height_um"), macro_rows)
    write_table(os.path.join(arguments.out, "lef_pins.tsv"), source,
                ("pin", "direction", "use", "layer", "x1", "y1", "x2", "y2"), pin_rows)
    for corner, path in liberty_arguments(arguments.liberty):
        _, arcs = port_arcs(path)
        rows = [key + (f"{value:.5f}",) for key, value in sorted(arcs.items())]
        write_table(os.path.join(arguments.out, f"port_timing_{corner}.tsv"), source, ARC_HEADER, rows)
    measured = arrival_rows(arguments.arrival)
    rows = []
    for corner in CORNERS:
        for sinks in SINKS:
            if (corner, sinks) not in measured:
                raise ViewError(f"no arrival of {sinks} at the {corner} corner")
            row = measured[(corner, sinks)]
            rows.append((corner, sinks, row["pins"], row["mean_ns"], row["min_ns"], row["max_ns"]))
    write_table(os.path.join(arguments.out, "clock_arrival.tsv"), source,
                ("corner", "sinks", "pins", "mean_ns", "min_ns", "max_ns"), rows)
    print(f"{len(pin_rows)} pin shapes, arcs at {len(CORNERS)} corners and {len(rows)} arrival rows in {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tables = commands.add_parser("tables")
    tables.add_argument("--lef", required=True)
    tables.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILE")
    tables.add_argument("--arrival", action="append", required=True)
    tables.add_argument("--source", required=True)
    tables.add_argument("--out", required=True)
    pins = commands.add_parser("pins")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--reference", required=True)
    timing = commands.add_parser("port-timing")
    timing.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILE")
    timing.add_argument("--reference", required=True)
    arrival = commands.add_parser("clock-arrival")
    arrival.add_argument("--arrival", action="append", required=True)
    arrival.add_argument("--reference", required=True)
    arguments = parser.parse_args()
    run = {"tables": write_tables, "pins": check_pins, "port-timing": check_port_timing,
           "clock-arrival": check_clock_arrival}[arguments.command]
    try:
        return run(arguments)
    except (ViewError, KeyError, ValueError) as error:
        print(f"cannot check the views: {error}")
        print("VIEWS REFERENCE FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
