import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x16_c2_bm_bist.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_1024x16_c2_bm_bist.lef"),
]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_via_geometry = False
lefdef.produce_fills = False
lefdef.produce_obstructions = False
lefdef.produce_special_routing = False
lefdef.produce_labels = False
lefdef.produce_lef_labels = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# summary layers drawn in the top cell: core, macros, keep-out
core_layer = layout.layer(1001, 0, "CORE")
macro_layer = layout.layer(1002, 0, "MACRO")
keepout_layer = layout.layer(1003, 0, "KEEPOUT")
# macro footprints from their LEF size, since their abstracts may hold no
# shapes on the mapped layers
sizes = {}
for path in lef_files[2:]:
    with open(path) as handle:
        found = re.search(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.M | re.S)
    sizes[found.group(1)] = (float(found.group(2)), float(found.group(3)))
macros = db.Region()
cells = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name in sizes:
        width_um, height_um = sizes[name]
        footprint = db.Box(0, 0, round(width_um / layout.dbu), round(height_um / layout.dbu))
        macros.insert(footprint.transformed(instance.trans))
    elif name.startswith("sg13g2_") and not name.startswith("sg13g2_fill"):
        cells.insert(instance.bbox())

# The keep-out is the placement blockage in the die's north-east corner.
die = top.bbox()
with open(def_file) as handle:
    text = handle.read()
blockages = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.M | re.S)
for match in re.finditer(r"PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", blockages.group(0) if blockages else ""):
    box = db.Box(*(int(value) for value in match.groups()))
    if box.right >= die.right and box.top >= die.top:
        top.shapes(keepout_layer).insert(box)
top.shapes(macro_layer).insert(macros)
top.shapes(core_layer).insert(cells.merged().sized(2000).sized(-2000))

# only the top cell's own shapes, so that no cell frame covers the picture
picture = db.Layout()
picture.dbu = layout.dbu
flat = picture.create_cell(top.name)
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    if info.layer == 189:
        continue
    flat.shapes(picture.layer(info)).insert(top.shapes(layer))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.max_hier_levels = 1


def show(layer, datatype, frame, fill, pattern, width=1, transparent=False):
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@{index + 1}"
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = pattern
    props.width = width
    props.transparent = transparent
    view.insert_layer(view.end_layers(), props)


# Layers listed first are drawn on top: pins, keep-out and macros over the
# wiring, and the standard-cell area below everything.
metals = [(10, 0x5b8fd0), (30, 0x58a858), (50, 0xd8a040), (67, 0xb070b0)]
for number, _ in metals:
    show(number, 2, 0xd00000, 0xd00000, 0)
show(1003, 0, 0xc00000, 0xffb0b0, 5, 2)
show(1002, 0, 0x303030, 0x909090, 0, 2)
for number, color in metals:
    show(number, 0, color, color, 1, 1, True)
show(1001, 0, 0xb8c8e0, 0xe4ecf6, 0)

view.zoom_fit()
height = int(width * die.height() / die.width())
view.save_image(image_file, width, height)
