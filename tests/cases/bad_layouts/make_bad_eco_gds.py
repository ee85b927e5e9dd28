import os
import sys

import klayout.db as db

gds_file, out_dir = sys.argv[1], sys.argv[2]
SITE_UM = 0.48
CELL = "sg13g2_nand2_1"
CONT = (6, 0)
METAL1 = (8, 0)

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
dbu = layout.dbu
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False


def um(value):
    return round(value / dbu)


def write(name):
    layout.write(os.path.join(out_dir, name), save)
    print(f"make_bad_eco_gds: {name}")


# the lowest, then leftmost, placement of the cell
cell = layout.cell(CELL)
if cell is None:
    sys.exit(f"make_bad_eco_gds: {gds_file} has no cell {CELL}")
placed = [parent.child_inst() for parent in cell.each_parent_inst() if parent.parent_cell_index() == top.cell_index()]
if not placed:
    sys.exit(f"make_bad_eco_gds: {CELL} is not placed in {top.name}")
inst = min(placed, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
start = inst.trans

# one cell moved east by one site
inst.trans = db.Trans(db.Vector(um(SITE_UM), 0)) * start
write("eco_cell_moved.gds")
inst.trans = start

# one contact added to the top cell, on top of that cell
box = inst.bbox()
centre = box.center()
half = um(0.08)
contact = top.shapes(layout.layer(*CONT)).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
write("eco_cont_added.gds")
top.shapes(layout.layer(*CONT)).erase(contact)

# one Metal1 shape added inside the standard cell
metal1 = cell.shapes(layout.layer(*METAL1)).insert(db.Box(0, um(1.6), um(0.2), um(2.0)))
write("eco_cell_metal1.gds")
cell.shapes(layout.layer(*METAL1)).erase(metal1)

# a GDS cut off halfway
with open(gds_file, "rb") as source:
    data = source.read()
with open(os.path.join(out_dir, "eco_truncated.gds"), "wb") as target:
    target.write(data[:len(data) // 2])
print("make_bad_eco_gds: eco_truncated.gds")
