import os
import re
import sys

MOVED_PIN = "s_axis_tvalid"
RELAYERED_PIN = "m_axis_tvalid"
OTHER_LAYER = {"Metal2": "Metal4", "Metal4": "Metal2", "Metal3": "Metal5", "Metal5": "Metal3"}
REMOVED_ARC = ("m_axi_arready", "setup_rising")
RAISED_OUTPUT = "m_axis_tvalid"
RAISED_BY = 0.3

if len(sys.argv) != 5:
    sys.exit("usage: make_moved_views.py VIEWS_DIR LAYOUT_DEF BAD_DIR DESIGN")
views_dir, layout_def, bad_dir, design = sys.argv[1:]
os.makedirs(bad_dir, exist_ok=True)


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# routing tracks of the layout, in micrometres
header = read(layout_def)[:200000]
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", header, re.M).group(1))
tracks = {(layer, axis): int(step) / units
          for axis, step, layer in re.findall(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;", header, re.M)}

# one pin moved along its edge by one track, another on the other layer of
# its direction with the same shape
lef = read(os.path.join(views_dir, f"{design}.lef"))
width = float(re.search(r"^\s*SIZE (\S+) BY (\S+) ;", lef, re.M).group(1))
changed = {MOVED_PIN: 0, RELAYERED_PIN: 0}
lines = []
pin = None
layer = None
for line in lef.split("\n"):
    found = re.match(r"^  PIN (\S+)", line)
    if found:
        pin = found.group(1)
    found = re.match(r"^(\s+LAYER )(\S+)( ;)", line)
    if found:
        layer = found.group(2)
        if pin == RELAYERED_PIN:
            line = found.group(1) + OTHER_LAYER[layer] + found.group(3)
            changed[pin] += 1
    found = re.match(r"^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+) ;", line)
    if found and pin == MOVED_PIN:
        x1, y1, x2, y2 = (float(value) for value in found.groups()[1:])
        if x1 == 0 or x2 == width:
            step = tracks[(layer, "Y")]
            y1, y2 = y1 + step, y2 + step
        else:
            step = tracks[(layer, "X")]
            x1, x2 = x1 + step, x2 + step
        line = f"{found.group(1)}{x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;"
        changed[pin] += 1
    lines.append(line)
for name, count in changed.items():
    if count == 0:
        sys.exit(f"no shape of {name} in the LEF")
write(os.path.join(bad_dir, f"{design}.lef"), "\n".join(lines))


# one setup arc left out, and the late clock-to-output delays of one output
# raised
def pin_span(text, name):
    start = text.index(f'    pin("{name}") {{')
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return start, position + 1
    sys.exit(f"pin {name} is not closed")


def timing_groups(text):
    spans = []
    for found in re.finditer(r"\n(\s*)timing\(\) \{", text):
        depth = 0
        for position in range(found.start() + 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    spans.append((found.start(), position + 1))
                    break
    return spans


def raise_values(match):
    numbers = [f"{float(value) + RAISED_BY:.5f}" for value in match.group(1).split(",")]
    return '"' + ",".join(numbers) + '"'


for corner in ("slow", "fast"):
    liberty = read(os.path.join(views_dir, f"{design}_{corner}.lib"))
    start, end = pin_span(liberty, REMOVED_ARC[0])
    block = liberty[start:end]
    removed = [span for span in timing_groups(block) if f"timing_type : {REMOVED_ARC[1]};" in block[span[0]:span[1]]]
    if len(removed) != 1:
        sys.exit(f"{len(removed)} {REMOVED_ARC[1]} groups at {REMOVED_ARC[0]}, one expected")
    block = block[:removed[0][0]] + block[removed[0][1]:]
    liberty = liberty[:start] + block + liberty[end:]

    start, end = pin_span(liberty, RAISED_OUTPUT)
    block = liberty[start:end]
    late = [span for span in timing_groups(block)
            if "timing_type : rising_edge;" in block[span[0]:span[1]] and "sdf_cond" not in block[span[0]:span[1]]]
    if len(late) != 1:
        sys.exit(f"{len(late)} late rising_edge groups at {RAISED_OUTPUT}, one expected")
    group = block[late[0][0]:late[0][1]]
    raised = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^)]*)\)",
                    lambda found: found.group(1) + re.sub(r'"([^"]*)"', raise_values, found.group(2)) + ")", group)
    if raised == group:
        sys.exit(f"no delay table at {RAISED_OUTPUT}")
    block = block[:late[0][0]] + raised + block[late[0][1]:]
    liberty = liberty[:start] + block + liberty[end:]
    write(os.path.join(bad_dir, f"{design}_{corner}.lib"), liberty)
