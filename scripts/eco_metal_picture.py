"""Picture of the metal-only ECO over the floorplan: spare islands (orange), the spare in use (magenta), the
cells that it joins (green) and the wires of the nets that it cut and joined, after (red) and before (blue),
whole and around the change."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the ECO layout")
parser.add_argument("--start-def", required=True, help="DEF of the start layout")
parser.add_argument("--record", required=True, help="eco_metal_edit.txt of the edit stage")
parser.add_argument("--out", required=True, help="whole floorplan")
parser.add_argument("--zoom-out", required=True, help="the change with a margin around it")
parser.add_argument("--width", type=int, default=700, help="pixels")
args = parser.parse_args()

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
macros = ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_64x28", "fakeram_256x128", "fakeram7_256x34"]
lefs = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs += [f"{macro}.lef" for macro in macros]

# record of the edit
spare = None
joined = set()
nets = set()
with open(args.record) as record:
    for line in record:
        words = line.split()
        if words and words[0] == "spare":
            spare = words[1]
        elif words and words[0] in ("cut", "join"):
            joined.add(words[1].split("/")[0])
        elif words and words[0] == "net":
            nets.add(words[1])
if spare is None or len(nets) == 0:
    sys.exit("eco_metal_picture: the record names no spare or no net")
joined.discard(spare)


def clean(name):
    return (name or "").replace("\\", "")


def read(path, routing):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(lef_dir, name) for name in lefs]
    for switch in ("produce_special_routing", "produce_obstructions", "produce_blockages",
                   "produce_placement_blockages", "produce_fills", "produce_regions", "produce_lef_pins",
                   "produce_pins", "produce_labels"):
        setattr(config, switch, False)
    config.produce_routing = routing
    config.produce_via_geometry = False
    config.produce_cell_outlines = True
    config.instance_property_name = "name"
    config.net_property_name = "net"
    config.macro_resolution_mode = 1
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout


def wires(layout):
    """Routing shapes of the touched nets, on every metal layer."""
    found = db.Region()
    top = layout.top_cell()
    for info in layout.layer_infos():
        if not re.fullmatch(r"M\d", info.name or ""):
            continue
        for shape in top.shapes(layout.layer(info)).each():
            if clean(shape.property("net")) in nets:
                found.insert(shape.polygon)
    return found


layout = read(args.def_file, True)
top = layout.top_cell()
die = top.dbbox()
regions = {key: db.Region() for key in ("macro", "cells", "island", "joined", "spare")}
found = set()
for instance in top.each_inst():
    master = instance.cell.name
    name = clean(instance.property("name"))
    if master in macros:
        regions["macro"].insert(instance.bbox())
    elif re.search(r"_ASAP7_75t_[LRS]+$", master) and not re.match(r"(FILLER|TAPCELL|DECAP)", master):
        if name == spare:
            regions["spare"].insert(instance.bbox())
            found.add(name)
        elif name in joined:
            regions["joined"].insert(instance.bbox())
            found.add(name)
        elif name.startswith("spare_"):
            regions["island"].insert(instance.bbox())
        else:
            regions["cells"].insert(instance.bbox())
missing = ({spare} | joined) - found
if missing:
    sys.exit(f"eco_metal_picture: {sorted(missing)} not in the ECO layout")
regions["after"] = wires(layout)
regions["before"] = wires(read(args.start_def, True))
if regions["after"].is_empty():
    sys.exit("eco_metal_picture: no wire of the touched nets in the ECO layout")


def draw(out, window, grow):
    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell("qae_eco_metal")
    colours = {"die": 0x404040, "cells": 0xe6e6e6, "macro": 0xb7b7b7, "island": 0xe69138, "joined": 0x38761d,
               "spare": 0xc000c0, "after": 0xcc0000, "before": 0x1c4587}
    keys = {}
    for key in colours:
        index = picture.layer(len(keys) + 1, 0)
        keys[len(keys) + 1] = key
        if key == "die":
            canvas.shapes(index).insert(top.bbox())
        elif key in ("before", "after"):
            canvas.shapes(index).insert(regions[key].sized(grow // 3).merged())
        else:
            canvas.shapes(index).insert(regions[key].sized(grow if key in ("joined", "spare", "island") else 0).merged())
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
    height = int(args.width * window.height() / window.width())
    view.save_image_with_options(out, args.width, height, 0, 2, 0, window, False)
    print(f"eco_metal_picture: {out}, {args.width} x {height} px")


# Small shapes grow so that they still show at the scale of the whole die.
draw(args.out, die, 600)
change = (regions["after"] + regions["before"] + regions["spare"] + regions["joined"]).bbox()
margin = 6.0 / layout.dbu
zoom = db.Box(change.left - margin, change.bottom - margin, change.right + margin, change.top + margin).to_dtype(layout.dbu)
draw(args.zoom_out, zoom, 0)
