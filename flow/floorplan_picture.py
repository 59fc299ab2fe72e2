"""Floorplan picture of level qae from a routed DEF: SRAM macros named by function, placed cells, edge ports."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900, help="pixels")
args = parser.parse_args()

# Function of each macro, from its instance name: pattern, kind, label, legend
macro_kinds = [
    (r"u_ticket\.u_(head|tail)\.", "ticket", "{0} ticket", "ticket SRAMs"),
    (r"u_seq_(low|high)\.", "sequence", "sequence {0}", "sequence SRAMs"),
    (r"g_tag\[(\d+)\]", "tag", "tag {0}", "tag SRAMs, one per way"),
    (r"g_bank\[(\d+)\]", "bank", "bank {0}", "slot banks"),
    (r"g_dat_(in|out)\[(\d+)\]", "dat", "DAT {0} {1}", "DAT crossing FIFOs"),
    (r"u_waiter\.", "waiter", "waiter", "waiter list"),
]

# Edge groups, from the port name. CHI channels are named by direction: tx leaves the block.
port_groups = [
    (r"cmd_", "command"),
    (r"cpl_", "completion"),
    (r"chi_(tx|rx)(req|rsp|snp|dat)_", "{1} {0}"),
    (r"(clk|rst)_", "clocks, resets"),
    (r"reg_", "register port"),
    (r"(scan_|test_mode)", "scan"),
]

# fill and frame
colours = {
    "ticket": (0xf6b26b, 0xa0522d),
    "sequence": (0xffd966, 0x9c7a00),
    "tag": (0x93c47d, 0x38761d),
    "bank": (0x9fc5e8, 0x1c4587),
    "dat": (0xc9b3e6, 0x5b2c8f),
    "waiter": (0xea9999, 0x990000),
    "cells": (0xdadada, 0xdadada),
    "die": (0xffffff, 0x404040),
    "blue": (0x0b5394, 0x0b5394),
    "brown": (0xb45f06, 0xb45f06),
    "dark": (0x202020, 0x202020),
}
label_size = 3.0
north_size = 2.8
title_size = 3.2

# Read the placement only. Routing, supply wires and vias are left out.
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
macros = ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_64x28", "fakeram_256x128", "fakeram7_256x34"]
lefs = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs += [f"{macro}.lef" for macro in macros]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(lef_dir, name) for name in lefs]
for switch in ("produce_routing", "produce_special_routing", "produce_via_geometry", "produce_obstructions",
               "produce_blockages", "produce_placement_blockages", "produce_fills", "produce_regions",
               "produce_lef_pins"):
    setattr(config, switch, False)
config.produce_pins = True
config.produce_labels = True
config.produce_cell_outlines = True
config.instance_property_name = "name"
# The SRAM LEFs name a foreign cell, which would otherwise leave them as empty cells without an outline.
config.macro_resolution_mode = 1
options.lefdef_config = config

source = db.Layout()
source.read(args.def_file, options)
top = source.top_cell()
die = top.dbbox()

# Macros and cells. Fill and tap cells would cover every free site, so they are left out.
macro_boxes = []
cell_boxes = db.Region()
for instance in top.each_inst():
    master = instance.cell.name
    if master in macros:
        macro_boxes.append((instance.property("name"), instance.dbbox()))
    elif re.search(r"_ASAP7_75t_[LRS]+$", master) and not re.match(r"(FILLER|TAPCELL|DECAP)", master):
        cell_boxes.insert(instance.bbox())
if not macro_boxes or cell_boxes.is_empty():
    sys.exit(f"floorplan_picture: {args.def_file} has no placed macros or cells")

# Signal pins, from the pin labels
pins = []
for index in source.layer_indexes():
    layer_name = source.get_info(index).name
    if not layer_name.endswith(".LABEL"):
        continue
    for shape in top.shapes(index).each():
        if shape.is_text() and shape.text_string not in ("VDD", "VSS"):
            pins.append((shape.text_string, layer_name.split(".")[0], shape.dtext.position()))
if not pins:
    sys.exit(f"floorplan_picture: {args.def_file} has no signal pins")


def group_of(port):
    for pattern, label in port_groups:
        match = re.match(pattern, port)
        if match:
            return label.format(*[part.upper() if part in ("req", "rsp", "snp", "dat") else
                                  {"tx": "out", "rx": "in"}.get(part, part) for part in match.groups()])
    sys.exit(f"floorplan_picture: port {port} belongs to no edge group")


def edge_of(position):
    if abs(position.y - die.top) < 0.5:
        return "north"
    if abs(position.x - die.left) < 0.5:
        return "west"
    sys.exit(f"floorplan_picture: a pin at {position} lies on neither the north nor the west edge")


# Span of each group along its edge, and the layers of each edge
spans = {"north": {}, "west": {}}
edge_layers = {"north": set(), "west": set()}
for name, layer_name, position in pins:
    edge = edge_of(position)
    along = position.x if edge == "north" else position.y
    group = group_of(name)
    low, high = spans[edge].get(group, (along, along))
    spans[edge][group] = (min(low, along), max(high, along))
    edge_layers[edge].add(layer_name)

# Picture: one layer for each colour, shapes and texts apart. Later layers are drawn on top.
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("qae_floorplan")
layers = {}
for key in ["die", "cells"] + [kind[1] for kind in macro_kinds] + ["blue", "brown", "dark"]:
    layers[key] = picture.layer(len(layers) + 1, 0)
for colour in ("blue", "brown", "dark"):
    layers[f"{colour} text"] = picture.layer(len(layers) + 1, 0)


def shapes(key):
    return canvas.shapes(layers[key])


def text(colour, string, x, y, size, vertical=False, halign=db.HAlign.HAlignCenter):
    item = db.DText(string, db.DTrans(db.DTrans.R90 if vertical else db.DTrans.R0, db.DVector(x, y)))
    item.size = size
    item.font = 2
    item.halign = halign
    item.valign = db.VAlign.VAlignCenter
    shapes(f"{colour} text").insert(item)


# Width of a label in the view's sans font, enough for the widest letters
def text_width(string, size):
    return 0.95 * size * len(string)


shapes("die").insert(die)
shapes("cells").insert(cell_boxes.merged())

for name, box in macro_boxes:
    for pattern, kind, label, meaning in macro_kinds:
        match = re.search(pattern, name)
        if match:
            break
    else:
        sys.exit(f"floorplan_picture: macro {name} matches no function")
    shapes(kind).insert(box)
    label = label.format(*match.groups())
    vertical = box.height() > box.width()
    across = box.width() if vertical else box.height()
    along = box.height() if vertical else box.width()
    size = min(label_size, 0.5 * across, along / text_width(label, 1.0))
    text("dark", label, box.center().x, box.center().y, size, vertical)

# North edge: a bar over each group's pins and its label above it, upright where the bar is too narrow
bar = 1.2
row = 4.2
bar_y = die.top + 0.6
label_top = bar_y + bar + 2.0 + row
north = sorted(spans["north"].items(), key=lambda item: item[1][0])
for index, (group, (low, high)) in enumerate(north):
    colour = ("blue", "brown")[index % 2]
    shapes(colour).insert(db.DBox(low, bar_y, high, bar_y + bar))
    if text_width(group, north_size) < high - low:
        text(colour, group, (low + high) / 2, bar_y + bar + 2.4, north_size)
    else:
        text(colour, group, (low + high) / 2, bar_y + bar + 0.8, north_size, vertical=True,
             halign=db.HAlign.HAlignLeft)
        label_top = max(label_top, bar_y + bar + 0.8 + 0.8 * text_width(group, north_size) + 1.5)

# CHI channels under one rule, then the edge's title
rule_y = label_top
chi = [span for group, span in north if re.match(r"(REQ|RSP|SNP|DAT) ", group)]
if chi:
    low, high = min(span[0] for span in chi), max(span[1] for span in chi)
    shapes("dark").insert(db.DBox(low, rule_y, high, rule_y + 0.25))
    text("dark", "CHI link to the home node", (low + high) / 2, rule_y + 2.6, label_size)
title_y = rule_y + 2.6 + row + 1.0
north_layers = " and ".join(sorted(edge_layers["north"]))
text("dark", f"north edge: mesh stop ports on clk_mesh, {north_layers}", (die.left + die.right) / 2, title_y,
     title_size)

# West edge: a bar beside each group's pins, labels to the left and a title above them
west = sorted(spans["west"].items(), key=lambda item: -item[1][1])
label_x = die.left - 0.6 - bar - 1.5
for index, (group, (low, high)) in enumerate(west):
    colour = ("blue", "brown")[index % 2]
    shapes(colour).insert(db.DBox(die.left - 0.6 - bar, low, die.left - 0.6, high))
    text(colour, group, label_x, (low + high) / 2, label_size, halign=db.HAlign.HAlignRight)
west_titles = ["west edge", " and ".join(sorted(edge_layers["west"]))]
west_top = max(high for low, high in spans["west"].values())
for line, title in enumerate(west_titles):
    text("dark", title, label_x, west_top + 2 * row - line * row, title_size, halign=db.HAlign.HAlignRight)

# Legend under the die, three entries to a row
legend = [(kind, meaning) for pattern, kind, label, meaning in macro_kinds]
legend += [("cells", "standard cells"), ("die", f"die {die.width():.3f} x {die.height():.3f} um")]
column = (die.width() + 20.0) / 3
legend_row = 5.0
for index, (kind, entry) in enumerate(legend):
    x = die.left - 20.0 + (index % 3) * column
    y = die.bottom - 5.0 - (index // 3) * legend_row
    shapes(kind).insert(db.DBox(x, y - 1.4, x + 4.0, y + 1.4))
    text("dark", entry, x + 5.5, y, label_size, halign=db.HAlign.HAlignLeft)

# Render
margin_left = 0.6 + bar + 1.5 + max(text_width(title, label_size) for title in list(spans["west"]) + west_titles) + 1.0
view_box = db.DBox(die.left - margin_left, die.bottom - 5.0 - ((len(legend) - 1) // 3) * legend_row - 3.0,
                   die.right + 2.0, title_y + 3.0)
height = round(args.width * view_box.height() / view_box.width())

keys = {picture.get_info(index).layer: key for key, index in layers.items()}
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
    properties.fill_color, properties.frame_color = colours[key.split()[0]]
    properties.dither_pattern = 1 if key == "die" else 0
    # Any frame width puts a dot on each text origin, so texts take none.
    properties.width = 0 if key.endswith("text") else 1 if key == "cells" else 2
    view.set_layer_properties(node, properties)
    node.next()
view.save_image_with_options(args.out, args.width, height, 0, 2, 0, view_box, False)
print(f"floorplan_picture: {len(macro_boxes)} macros, {len(pins)} signal pins, {args.width} x {height} px")
