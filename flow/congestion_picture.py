"""Congestion map of level qae from the first global route: the fuller direction of each routing cell, over the macros."""

import argparse
import csv
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="placed DEF, for the die and macros")
parser.add_argument("--map", required=True, help="CSV of scripts/congestion_map.tcl")
parser.add_argument("--out", required=True)
parser.add_argument("--title", default="")
parser.add_argument("--width", type=int, default=900, help="pixels")
args = parser.parse_args()

# Bins of usage over capacity, with their fill colours
bins = [(0.70, 0xfff2cc, "70 to 85%"), (0.85, 0xf9cb9c, "85 to 95%"), (0.95, 0xe06666, "95 to 100%"),
        (1.0001, 0x660000, "over capacity")]

# Usage over capacity of each routing cell in each direction, layers M2 to M7 summed, and the fuller
# direction kept. Single layers under the macros and straps have almost no capacity, so they are not
# judged alone.
fullest = {}
with open(args.map) as handle:
    rows = list(csv.DictReader(handle))
if not rows:
    sys.exit(f"congestion_picture: {args.map} has no routing cells")
for row in rows:
    key = (float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
    capacity, usage = float(row["capacity"]), float(row["usage"])
    if usage > 0:
        ratio = usage / capacity if capacity > 0 else 2.0
        fullest[key] = max(fullest.get(key, 0.0), ratio)

# Die and macros from the placed DEF
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
macros = ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_64x28", "fakeram_256x128", "fakeram7_256x34"]
lefs = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs += [f"{macro}.lef" for macro in macros]
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(lef_dir, name) for name in lefs]
for switch in ("produce_routing", "produce_special_routing", "produce_via_geometry", "produce_obstructions",
               "produce_blockages", "produce_placement_blockages", "produce_fills", "produce_regions",
               "produce_lef_pins", "produce_pins", "produce_labels"):
    setattr(config, switch, False)
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
options.lefdef_config = config
source = db.Layout()
source.read(args.def_file, options)
top = source.top_cell()
die = top.dbbox()
macro_boxes = [instance.dbbox() for instance in top.each_inst() if instance.cell.name in macros]
if not macro_boxes:
    sys.exit(f"congestion_picture: {args.def_file} has no placed macros")

picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("qae_congestion")
layers = {"die": picture.layer(1, 0), "macro": picture.layer(2, 0), "text": picture.layer(3, 0)}
for index, (low, colour, label) in enumerate(bins):
    layers[label] = picture.layer(10 + index, 0)
counts = {label: 0 for low, colour, label in bins}
for (x0, y0, x1, y1), ratio in fullest.items():
    chosen = None
    for low, colour, label in bins:
        if ratio >= low:
            chosen = label
    if chosen:
        canvas.shapes(layers[chosen]).insert(db.DBox(x0, y0, x1, y1))
        counts[chosen] += 1
canvas.shapes(layers["die"]).insert(die)
for box in macro_boxes:
    canvas.shapes(layers["macro"]).insert(box)


def text(string, x, y, size=3.0):
    item = db.DText(string, db.DTrans(db.DVector(x, y)))
    item.size = size
    item.font = 2
    item.halign = db.HAlign.HAlignLeft
    item.valign = db.VAlign.VAlignCenter
    canvas.shapes(layers["text"]).insert(item)


# Legend under the die, two entries to a row, and the title above the die
for index, (low, colour, label) in enumerate(bins):
    x = die.left + (index % 2) * die.width() / 2
    y = die.bottom - 5.0 - (index // 2) * 5.0
    canvas.shapes(layers[label]).insert(db.DBox(x, y - 1.4, x + 4.0, y + 1.4))
    text(f"{label}, {counts[label]} cells", x + 5.5, y)
text("fuller direction of each routing cell, M2 to M7 summed", die.left, die.bottom - 16.0)
if args.title:
    text(args.title, die.left, die.top + 4.0, 3.2)

colours = {"die": (0xffffff, 0x404040), "macro": (0xffffff, 0x1c4587), "text": (0x202020, 0x202020)}
for low, colour, label in bins:
    colours[label] = (colour, colour)
keys = {picture.get_info(index).layer: key for key, index in layers.items()}
view_box = db.DBox(die.left - 3.0, die.bottom - 19.0, die.right + 3.0, die.top + 8.0)
height = round(args.width * view_box.height() / view_box.width())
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
    properties.fill_color, properties.frame_color = colours[key]
    # The die and the macros are drawn as frames, so the map shows through the macros.
    properties.dither_pattern = 1 if key in ("die", "macro") else 0
    properties.width = 0 if key == "text" else 2 if key in ("die", "macro") else 0
    view.set_layer_properties(node, properties)
    node.next()
view.save_image_with_options(args.out, args.width, height, 0, 2, 0, view_box, False)
print(f"congestion_picture: {len(fullest)} routing cells in use, bins {counts}, "
      f"{args.width} x {height} px")
