import os
import sys

import klayout.db as db

out_dir = sys.argv[1]
dbu = 0.001


def um(value):
    return round(value / dbu)


def box(layout, cell, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.Box(um(left), um(bottom), um(right), um(top)))


def new_layout(name):
    layout = db.Layout()
    layout.dbu = dbu
    return layout, layout.create_cell(name)


# TopMetal2 pairs: 4 um beside a 6 um line over 100 um breaks the rule, while
# 5 um over 100 um and 4 um over 40 um keep it.
layout, cell = new_layout("tm2_close_lines")
topmetal2 = (134, 0)
box(layout, cell, topmetal2, 0, 0, 200, 6)
box(layout, cell, topmetal2, 50, 10, 150, 12)
box(layout, cell, topmetal2, 0, 100, 200, 106)
box(layout, cell, topmetal2, 50, 111, 150, 113)
box(layout, cell, topmetal2, 0, 200, 200, 206)
box(layout, cell, topmetal2, 50, 210, 90, 212)
layout.write(os.path.join(out_dir, "tm2_close_lines.gds"))

# a Metal3 wire that reaches 10 um into the keep-out of a 1000 x 800 um die
layout, cell = new_layout("wire_in_keepout")
box(layout, cell, (189, 4), 0, 0, 1000, 800)
box(layout, cell, (30, 0), 100, 600, 760, 602)
box(layout, cell, (8, 0), 100, 100, 740, 540)
layout.write(os.path.join(out_dir, "wire_in_keepout.gds"))
