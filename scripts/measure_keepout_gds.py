import os
import sys

import klayout.db as db

KEEPOUT_UM = 250.0

gds_file = sys.argv[1]
layer_map = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")

# the die outline layer, which covers the keep-out by design
outline = None
with open(layer_map) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "DIEAREA":
            outline = (int(fields[2]), int(fields[3]))
if outline is None:
    sys.exit(f"no DIEAREA layer in {layer_map}")

layout = db.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"{gds_file} has {len(tops)} top cells")
top = tops[0]
dbu = layout.dbu

outline_index = layout.find_layer(*outline)
die = db.Region(top.begin_shapes_rec(outline_index)).bbox() if outline_index is not None else db.Box()
source = "die outline"
if die.empty():
    die = top.bbox()
    source = "extent of the top cell"
keepout = db.Box(die.right - round(KEEPOUT_UM / dbu), die.top - round(KEEPOUT_UM / dbu), die.right, die.top)
print(f"{gds_file}, cell {top.name}: die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um from the {source}, "
      f"keep-out from ({keepout.left * dbu:.2f}, {keepout.bottom * dbu:.2f})")

layers = 0
found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) == outline:
        continue
    layers += 1
    shapes = db.Region(top.begin_shapes_rec_overlapping(index, keepout)) & db.Region(keepout)
    if not shapes.is_empty():
        found += 1
        box = shapes.bbox()
        print(f"  layer {info.layer}/{info.datatype}: {shapes.count()} shapes inside, within "
              f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
print(f"{layers} layers checked, {found} with shapes in the keep-out")

if found:
    print("KEEPOUT GDS FAIL")
    sys.exit(1)
print("KEEPOUT GDS PASS")
