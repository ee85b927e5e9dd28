import os
import sys

import klayout.db as db

SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0

gds_file = sys.argv[1]
layer_map = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")

# drawing layer of TopMetal2, as the kit's layer map gives it
drawing = None
with open(layer_map) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
            drawing = (int(fields[2]), int(fields[3]))
if drawing is None:
    sys.exit(f"no TopMetal2 drawing layer in {layer_map}")

layout = db.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"{gds_file} has {len(tops)} top cells")
top = tops[0]
index = layout.find_layer(*drawing)
if index is None:
    sys.exit(f"{gds_file} has no shapes on TopMetal2 ({drawing[0]}/{drawing[1]})")

dbu = layout.dbu
metal = db.Region(top.begin_shapes_rec(index)).merged()

# Opening by half the width leaves the parts of lines that are wider than
# 5 um. Space is then measured from them to every TopMetal2 edge that runs
# beside them for more than 50 um, as the kit's recommended rule TM2.bR does.
half = round(WIDTH_UM / 2 / dbu)
wide = metal.sized(-half).sized(half)
violations = metal.separation_check(wide, round(SPACE_UM / dbu), False, db.Metrics.Projection, None,
                                    round(RUN_UM / dbu) + 1, None)

print(f"TopMetal2 ({drawing[0]}/{drawing[1]}) in {gds_file}, cell {top.name}: {metal.count()} polygons, "
      f"{wide.count()} parts wider than {WIDTH_UM:g} um")
closest = None
for number, pair in enumerate(violations.each()):
    distance = pair.distance() * dbu
    closest = distance if closest is None else min(closest, distance)
    if number < 20:
        box = pair.bbox()
        print(f"  {distance:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to "
              f"({box.right * dbu:.2f}, {box.top * dbu:.2f})")
print(f"{violations.count()} places under {SPACE_UM:g} um beside a wide line over more than {RUN_UM:g} um"
      + (f", closest {closest:.3f} um" if closest is not None else ""))

if violations.count():
    print("TM2 SPACING FAIL")
    sys.exit(1)
print("TM2 SPACING PASS")
