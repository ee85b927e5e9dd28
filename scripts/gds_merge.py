# Streams the routed DEF to GDS with the kit's cell layouts.
# Run as: klayout -b -r scripts/gds_merge.py -rd def_file=FINAL.def -rd gds_file=FINAL.gds
import os
import re
import sys

import pya


def fail(message):
    # KLayout ends a script that calls sys.exit with status 0 and no message,
    # so a failure prints its reason and leaves by os._exit.
    print(message, file=sys.stderr, flush=True)
    os._exit(1)


# the design's name and its SRAMs, from the routed DEF
with open(def_file) as handle:
    text = handle.read()
design = re.search(r"^DESIGN (\S+) ;", text, re.M)
if design is None:
    fail(f"gds_merge: {def_file} names no design")
TOP = design.group(1)
SRAMS = sorted(set(re.findall(r"^\s*- \S+ (RM_IHPSG13_\w+) ", text, re.M)), reverse=True)
if not SRAMS:
    fail(f"gds_merge: {def_file} places no SRAM")
del text

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")


def view(kind, name):
    """The flow platform's view where it has one, else the kit's, as the layout flow reads them."""
    path = os.path.join(platform, kind, name)
    if os.path.exists(path):
        return path
    library = "sg13g2_stdcell" if name.startswith("sg13g2_") else "sg13g2_sram"
    return os.path.join(kit, library, kind, name)


lef_files = [view("lef", "sg13g2_tech.lef"), view("lef", "sg13g2_stdcell.lef")]
lef_files += [view("lef", master + ".lef") for master in SRAMS]
gds_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(kit, "sg13g2_sram", "gds", master + ".gds") for master in SRAMS]

# routed design, with pins on datatype 2 and their labels on 25 by the
# platform's layer map
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_via_geometry = True
config.produce_pins = True
config.produce_lef_pins = True
config.produce_labels = True
config.produce_lef_labels = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_routing = True
config.produce_special_routing = True
config.produce_fills = True
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
if not layout.has_cell(TOP):
    fail(f"gds_merge: {def_file} has no cell {TOP}")
top = layout.cell(TOP)

# The cells read from LEF hold only their abstracts. They are emptied and
# take the kit's layouts, while the vias that the DEF defines stay.
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or "_VIA" in cell.name or cell.name.startswith("via"):
        continue
    if cell.name in [name for name in (c.name for c in layout.each_cell())] and cell.child_instances() == 0:
        abstracts.add(cell.name)
        cell.clear()

for path in gds_files:
    layout.read(path)

missing = sorted(name for name in abstracts if layout.cell(name).bbox().empty())
if missing:
    fail(f"gds_merge: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

# only the design's tree, under its own top cell
result = pya.Layout()
result.dbu = layout.dbu
copy = result.create_cell(TOP)
copy.copy_tree(top)
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
result.write(gds_file, save)

used = {result.cell(index).name for index in copy.called_cells()}
print(f"gds_merge: {gds_file}, {len(used)} cells below {TOP}, {len(abstracts)} from the kit")
