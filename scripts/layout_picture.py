import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x16_c2_bm_bist.lef"),
]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (0/0)"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK (1/0)"
lefdef.produce_regions = False
lefdef.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()

# outlines dark, blockages red, metals light
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current().dup()
    name = props.source_name
    if "OUTLINE" in props.source:
        props.frame_color = 0x7080b0
        props.fill_color = 0xa0b0e0
        props.dither_pattern = 0
    elif "BLK" in props.source or "BLOCKAGE" in props.source.upper():
        props.frame_color = 0xc00000
        props.fill_color = 0xff8080
        props.dither_pattern = 5
    else:
        props.visible = "PIN" in props.source.upper()
    view.set_layer_properties(iterator, props)
    iterator.next()

height = int(width * 0.78)
view.save_image(image_file, width, height)
