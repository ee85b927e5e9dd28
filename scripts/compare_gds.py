import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers that a metal-only ECO may change, on the datatypes that the kit's
# layer map gives for their drawing, pins, pin labels and fill. Metal1 inside
# the standard cells belongs to the cells, whose contents must not change, so
# only the top cell's own Metal1 routing may differ.
ROUTING_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                  "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
ROUTING_PURPOSES = {"NET", "SPNET", "PIN", "VIA", "FILL"}
LISTED = 20

started = time.time()


def fail(message):
    print(message)
    print("GDS COMPARE FAIL")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: compare_gds.py BEFORE.gds AFTER.gds")

# kit layer map and layer names
tech = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech")
layer_map = os.path.join(tech, "sg13g2.map")
layer_properties = os.path.join(tech, "sg13g2.lyp")
routing = set()
found = set()
try:
    with open(layer_map) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or fields[0].startswith("#"):
                continue
            name, purposes = fields[0], set(fields[1].split(","))
            if name == "NAME" and "/" in fields[1]:
                name, purpose = fields[1].split("/", 1)
                purposes = {purpose}
            if name in ROUTING_LAYERS and purposes & ROUTING_PURPOSES:
                routing.add((int(fields[2]), int(fields[3])))
                found.add(name)
    names = {}
    for entry in ElementTree.parse(layer_properties).getroot().iter("properties"):
        source, name = entry.findtext("source"), entry.findtext("name")
        if source and name and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            names.setdefault((int(layer), int(datatype)), name.replace(".", " "))
except (OSError, ValueError, ElementTree.ParseError) as error:
    fail(f"cannot read the kit's layer map: {error}")
if found != set(ROUTING_LAYERS):
    fail(f"{layer_map} has no entry for {', '.join(sorted(set(ROUTING_LAYERS) - found))}")


def label(key):
    number = f"{key[0]}/{key[1]}"
    return f"{names[key]} ({number})" if key in names else number


def read(role, path):
    if not os.path.isfile(path):
        fail(f"{role} {path}: no such file")
    with open(path, "rb") as handle:
        if handle.read(4) != b"\x00\x06\x00\x02":
            fail(f"{role} {path} is not a GDS file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{role} {path} is not a readable GDS: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{role} {path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_key(info):
    return (info.layer, info.datatype)


def shape_key(shape, trans=None):
    if shape.is_path():
        kind, item = "path", shape.path
    elif shape.is_text():
        kind, item = "text", shape.text
    elif shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
        kind, item = "polygon", shape.polygon
    else:
        return ("other", str(shape) if trans is None else f"{trans} {shape}")
    return (kind, item if trans is None else item.transformed(trans))


# Cells that hold only routing layers, such as the vias of the routed DEF,
# are part of the routing. Their placements in the top cell may change and
# count as shapes in the layer table.
def routing_cells(layout, top):
    allowed = {index for index in layout.layer_indexes() if layer_key(layout.get_info(index)) in routing}
    result = set()
    for index in layout.each_cell_bottom_up():
        if index == top.cell_index():
            continue
        cell = layout.cell(index)
        used = {layer for layer in layout.layer_indexes() if not cell.shapes(layer).is_empty()}
        children = {layout.cell_name(child) for child in cell.each_child_cell()}
        if (used or children) and used <= allowed and children <= result:
            result.add(cell.name)
    return result


def count_shapes(cell, index):
    iterator = cell.begin_shapes_rec(index)
    count = 0
    while not iterator.at_end():
        count += 1
        iterator.next()
    return count


# shapes on each layer of the top cell, with the shapes of the via cells
# placed in it
def layer_totals(layout, top, routing_names):
    totals = collections.Counter()
    for index in layout.layer_indexes():
        totals[layer_key(layout.get_info(index))] += top.shapes(index).size()
    placed = collections.Counter()
    for inst in top.each_inst():
        placed[inst.cell_index] += inst.size()
    cells = 0
    vias = 0
    for cell_index, count in placed.items():
        if layout.cell_name(cell_index) not in routing_names:
            cells += count
            continue
        vias += count
        for index in layout.layer_indexes():
            totals[layer_key(layout.get_info(index))] += count * count_shapes(layout.cell(cell_index), index)
    return totals, cells, vias


def expand(layout, array, into):
    cell = layout.cell(array.cell_index)
    for member in array.each_cplx_trans():
        for index in layout.layer_indexes():
            iterator = cell.begin_shapes_rec(index)
            while not iterator.at_end():
                key = layer_key(layout.get_info(index))
                into.setdefault(key, collections.Counter())[shape_key(iterator.shape(), member * iterator.trans())] += 1
                iterator.next()


def placement_text(layout, top, array):
    trans = array.cplx_trans if array.is_complex() else array.trans
    orientation = str(trans).rsplit(" ", 1)[0]
    text = f"{layout.cell_name(array.cell_index)} {orientation} at ({trans.disp.x * layout.dbu:.3f}, {trans.disp.y * layout.dbu:.3f})"
    if array.is_regular_array():
        text += f" array {array.na} x {array.nb} by {array.a}, {array.b}"
    names = []
    for parent in layout.cell(array.cell_index).each_parent_inst():
        inst = parent.child_inst()
        if parent.parent_cell_index() == top.cell_index() and inst.cell_inst == array and inst.prop_id:
            names += [str(value) for value in layout.properties_hash(inst.prop_id).values()]
    return f"{' '.join(names)} {text}" if names else text


# both layouts
before_path, after_path = sys.argv[1], sys.argv[2]
before, before_top = read("before", before_path)
after, after_top = read("after", after_path)
if abs(before.dbu - after.dbu) > 1e-12:
    fail(f"database units differ: {before.dbu} um before, {after.dbu} um after")
faults = []
for role, path, layout, top in (("before", before_path, before, before_top), ("after", after_path, after, after_top)):
    print(f"{role}: {path}, top cell {top.name}, {layout.cells()} cells, {top.child_instances()} placements in it")
if before_top.name != after_top.name:
    faults.append(f"top cell {before_top.name} before, {after_top.name} after")

# Every cell pair, top first, is compared shape by shape and placement by
# placement. Boxes count as polygons, and properties such as net and instance
# names are left out, because they are no part of the masks.
top_only = ({}, {})
top_placements = ([], [])
cell_changes = collections.defaultdict(list)
cells_only = ([], [])
current = {}
comparison = db.LayoutDiff()


def begin_cell(cell_before, cell_after):
    current["top"] = cell_before.cell_index() == before_top.cell_index()
    current["cell"] = cell_before.name


def begin_layer(info, index_before, index_after):
    current["layer"] = layer_key(info)


def shape_only(side, kind):
    def record(shape, properties):
        if current["top"]:
            layers = top_only[side]
            layers.setdefault(current["layer"], collections.Counter())[(kind, shape.dup())] += 1
        else:
            cell_changes[current["cell"]].append((current["layer"], side))
    return record


def placement_only(side):
    def record(array, properties):
        if current["top"]:
            top_placements[side].append(array.dup())
        else:
            cell_changes[current["cell"]].append(("placement", side))
    return record


for kind in ("polygon", "path", "text", "box", "edge", "edge_pair"):
    for side, name in ((0, "a"), (1, "b")):
        handler = shape_only(side, "polygon" if kind == "box" else kind)
        getattr(comparison, f"on_{kind}_in_{name}_only")(handler)
comparison.on_begin_cell(begin_cell)
comparison.on_begin_layer(begin_layer)
comparison.on_instance_in_a_only(placement_only(0))
comparison.on_instance_in_b_only(placement_only(1))
comparison.on_cell_in_a_only(lambda cell: cells_only[0].append(cell.name))
comparison.on_cell_in_b_only(lambda cell: cells_only[1].append(cell.name))
flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
         | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.DontSummarizeMissingLayers)
identical = comparison.compare(before_top, after_top, flags)

# via placements that differ join the shapes of the top cell
routing_names = (routing_cells(before, before_top), routing_cells(after, after_top))
moved = ([], [])
vias_only = [0, 0]
for side, layout in ((0, before), (1, after)):
    for array in top_placements[side]:
        if layout.cell_name(array.cell_index) in routing_names[side]:
            vias_only[side] += array.size()
            expand(layout, array, top_only[side])
        else:
            moved[side].append(array)

before_totals, before_cells, before_vias = layer_totals(before, before_top, routing_names[0])
after_totals, after_cells, after_vias = layer_totals(after, after_top, routing_names[1])

changed = []
unchanged = []
removed_by_layer = {}
added_by_layer = {}
for key in sorted(set(before_totals) | set(after_totals) | set(top_only[0]) | set(top_only[1])):
    removed = top_only[0].get(key, collections.Counter())
    added = top_only[1].get(key, collections.Counter())
    removed, added = removed - added, added - removed
    row = (key, before_totals.get(key, 0), after_totals.get(key, 0), sum(removed.values()), sum(added.values()))
    if removed or added:
        changed.append(row)
        removed_by_layer[key], added_by_layer[key] = removed, added
    else:
        unchanged.append(row)

print()
print("layers of the top cell with a change, vias included")
print(f"{'layer':<28} {'shapes before':>14} {'after':>9} {'only before':>12} {'only after':>11}  allowed")
for key, total_before, total_after, removed, added in changed:
    allowed = key in routing
    print(f"{label(key):<28} {total_before:>14} {total_after:>9} {removed:>12} {added:>11}  {'yes' if allowed else 'no'}")
    if not allowed:
        faults.append(f"{label(key)} changed in the top cell: {removed} shapes only before, {added} only after")
if not changed:
    print("none")


# nets of the changed shapes, from the property that the DEF reader gives
# each routing shape
def nets_of(layout, top, changes):
    nets = set()
    for index in layout.layer_indexes():
        wanted = changes.get(layer_key(layout.get_info(index)))
        if not wanted:
            continue
        for shape in top.shapes(index).each():
            if shape.prop_id and shape_key(shape) in wanted:
                nets.update(str(value) for value in layout.properties_hash(shape.prop_id).values())
    return nets


nets = sorted(nets_of(before, before_top, removed_by_layer) | nets_of(after, after_top, added_by_layer))
if nets:
    shown = ", ".join(nets[:LISTED]) + (", ..." if len(nets) > LISTED else "")
    print(f"nets of the changed top-cell shapes: {len(nets)} ({shown})")

print()
print("layers of the top cell without change")
empty = []
for key, total_before, total_after, removed, added in unchanged:
    if total_before == 0 and total_after == 0:
        empty.append(label(key))
    else:
        print(f"{label(key):<28} {total_before:>14}")
if empty:
    print(f"{len(empty)} layers without shapes in either top cell: {', '.join(empty)}")

# placements in the top cell
print()
moved_counts = [sum(array.size() for array in moved[side]) for side in (0, 1)]
print(f"placements of cells: {before_cells} before, {after_cells} after, "
      f"{moved_counts[0]} only before, {moved_counts[1]} only after")
for side, role, layout, top in ((0, "before", before, before_top), (1, "after", after, after_top)):
    for number, array in enumerate(moved[side]):
        if number == LISTED:
            print(f"  ... {len(moved[side]) - LISTED} more only {role}")
            break
        print(f"  only {role}: {placement_text(layout, top, array)}")
if moved_counts[0] or moved_counts[1]:
    faults.append(f"placements of cells differ: {moved_counts[0]} only before, {moved_counts[1]} only after")
print(f"placements of via cells: {before_vias} before, {after_vias} after, "
      f"{vias_only[0]} only before, {vias_only[1]} only after, counted in the layer table")

# contents of the cells below the top, matched by name
compared = len({cell.name for cell in before.each_cell()} & {cell.name for cell in after.each_cell()}
               - {before_top.name, after_top.name})
for name in sorted(cell_changes)[:LISTED]:
    counts = collections.Counter(cell_changes[name])
    parts = []
    for what in sorted({what for what, side in counts}, key=str):
        kind = "placements" if what == "placement" else f"{label(what)} shapes"
        parts.append(f"{kind} {counts[(what, 0)]} only before, {counts[(what, 1)]} only after")
    print(f"  cell {name}: {'; '.join(parts)}")
new_vias = []
for side, role in ((0, "before"), (1, "after")):
    for name in cells_only[side]:
        if name in routing_names[side]:
            new_vias.append(f"{name} only {role}")
        elif name not in (before_top.name, after_top.name):
            print(f"  cell {name}: only {role}")
            faults.append(f"cell {name} only {role}")
print(f"cells compared by content: {compared} in both, {len(cell_changes)} differ"
      + (f", via cells in one layout only: {', '.join(new_vias)}" if new_vias else ""))
if cell_changes:
    shown = ", ".join(sorted(cell_changes)[:5]) + (", ..." if len(cell_changes) > 5 else "")
    faults.append(f"contents of cells differ: {len(cell_changes)} ({shown})")
recorded = top_only[0] or top_only[1] or top_placements[0] or top_placements[1] or cell_changes or cells_only[0] or cells_only[1]
if not identical and not recorded:
    faults.append("the layouts differ in a way that this comparison does not list")

print()
print(f"compared in {time.time() - started:.1f} s")
if faults:
    for fault in faults:
        print(f"FAIL {fault}")
    print("GDS COMPARE FAIL")
    sys.exit(1)
if changed:
    print(f"GDS COMPARE PASS: only metal and via layers differ ({', '.join(label(row[0]) for row in changed)})")
else:
    print("GDS COMPARE PASS: no layer differs")
