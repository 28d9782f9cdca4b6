"""Render a placed or routed DEF of a block to a small PNG: macros, cells, spares and the die."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + "/sg13g2_tech.lef", platform + "/sg13g2_stdcell.lef",
                    sram + "/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef",
                    sram + "/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef"]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_routing = False
config.produce_special_routing = False
config.instance_property_name = "name"

layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()

# One shape for each instance: cells by kind, macros, and the die frame
kinds = {"cell": (210, 0x8c8c8c), "buffer": (211, 0x3fa34d), "flop": (212, 0xd9a13b),
         "macro": (213, 0x27408b), "die": (214, 0xffffff), "spare": (215, 0xff2020)}
regions = {kind: db.Region() for kind in kinds}
# Spares are drawn 8 um larger than they are, so that a group shows at
# this scale.
spare_margin = int(8.0 / layout.dbu)
for instance in top.each_inst():
    name = instance.cell.name
    if str(instance.property("name") or "").startswith("spare_"):
        regions["spare"].insert(instance.bbox().enlarged(spare_margin, spare_margin))
        continue
    if name.startswith("RM_IHPSG13"):
        kind = "macro"
    elif name.startswith("sg13g2_sdf"):
        kind = "flop"
    elif name.startswith(("sg13g2_buf", "sg13g2_inv")):
        kind = "buffer"
    elif name.startswith(("sg13g2_fill", "VIA")):
        continue
    else:
        kind = "cell"
    regions[kind].insert(instance.bbox())
regions["die"].insert(top.bbox())

# Only the new layers, on a copy that holds nothing else
picture_layout = db.Layout()
picture_layout.dbu = layout.dbu
picture_top = picture_layout.create_cell(top.name)
for kind, (number, color) in kinds.items():
    index = picture_layout.layer(number, 0)
    picture_top.shapes(index).insert(regions[kind].merged())

view = lay.LayoutView()
view.show_layout(picture_layout, False)
view.clear_layers()
for kind, (number, color) in kinds.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, 620)
