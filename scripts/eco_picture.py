"""Picture of the functional ECO: R13's placement with the cells that it added, and where removed cells sat."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the ECO layout")
parser.add_argument("--start-def", required=True, help="DEF of the frozen layout")
parser.add_argument("--start-cells", required=True, help="names of the start cells, one a line")
parser.add_argument("--removed", action="append", required=True, help="names of removed cells, one a line")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=700, help="pixels")
args = parser.parse_args()

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
macros = ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_64x28", "fakeram_256x128", "fakeram7_256x34"]
lefs = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs += [f"{macro}.lef" for macro in macros]


def read(path):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(lef_dir, name) for name in lefs]
    for switch in ("produce_routing", "produce_special_routing", "produce_via_geometry", "produce_obstructions",
                   "produce_blockages", "produce_placement_blockages", "produce_fills", "produce_regions",
                   "produce_lef_pins", "produce_pins", "produce_labels"):
        setattr(config, switch, False)
    config.produce_cell_outlines = True
    config.instance_property_name = "name"
    config.macro_resolution_mode = 1
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout


def names(path):
    with open(path) as handle:
        return {line.strip().replace("\\", "") for line in handle if line.strip()}


start = names(args.start_cells)
removed = set()
for path in args.removed:
    removed |= names(path)

layout = read(args.def_file)
top = layout.top_cell()
die = top.dbbox()
regions = {"macro": db.Region(), "cells": db.Region(), "added": db.Region(), "removed": db.Region()}
for instance in top.each_inst():
    master = instance.cell.name
    name = (instance.property("name") or "").replace("\\", "")
    if master in macros:
        regions["macro"].insert(instance.bbox())
    elif re.search(r"_ASAP7_75t_[LRS]+$", master) and not re.match(r"(FILLER|TAPCELL|DECAP)", master):
        regions["added" if name not in start else "cells"].insert(instance.bbox())

frozen = read(args.start_def)
for instance in frozen.top_cell().each_inst():
    if (instance.property("name") or "").replace("\\", "") in removed:
        regions["removed"].insert(instance.bbox())
if regions["added"].is_empty() or regions["removed"].is_empty():
    sys.exit("eco_picture: no added or no removed cell found")

picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("qae_eco")
colours = {"die": 0x404040, "macro": 0xb7b7b7, "cells": 0xe6e6e6, "removed": 0x1c4587, "added": 0xcc0000}
keys = {}
for key in ("die", "cells", "macro", "removed", "added"):
    index = picture.layer(len(keys) + 1, 0)
    keys[len(keys) + 1] = key
    if key == "die":
        canvas.shapes(index).insert(top.bbox())
    else:
        # Cells grow by 0.3 um so that one cell still shows at this scale.
        canvas.shapes(index).insert(regions[key].sized(0 if key in ("cells", "macro") else 300).merged())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.add_missing_layers()
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    key = keys[properties.source_layer]
    properties.fill_color = properties.frame_color = colours[key]
    properties.dither_pattern = 1 if key == "die" else 0
    properties.width = 1
    view.set_layer_properties(node, properties)
    node.next()
height = int(args.width * die.height() / die.width())
view.save_image_with_options(args.out, args.width, height, 0, 2, 0, die, False)
print(f"eco_picture: {args.out}, {args.width} x {height} px")
