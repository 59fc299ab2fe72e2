"""Clock tree of one domain of level qae over the floorplan: sinks shaded by late arrival, gates and trunk."""

import argparse
import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the placement and the nets")
parser.add_argument("--csv", required=True, help="sink list of scripts/clock_sinks.tcl")
parser.add_argument("--domain", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--title", default="")
parser.add_argument("--width", type=int, default=900, help="pixels")
args = parser.parse_args()


def fail(message):
    sys.exit(f"clock_tree_picture: {message}")


def plain(name):
    return name.replace("\\", "")


# Sinks of the domain
columns = ["mode", "corner", "domain", "pin", "kind", "x", "y", "late", "leaf_driver", "root"]
if not os.path.isfile(args.csv):
    fail(f"{args.csv} does not exist")
with open(args.csv, newline="") as handle:
    reader = csv.DictReader(handle)
    missing = [column for column in columns if column not in (reader.fieldnames or [])]
    if missing:
        fail(f"{args.csv} lacks the columns {', '.join(missing)}")
    sinks = []
    seen = set()
    for row in reader:
        if row["domain"] != args.domain:
            continue
        if None in row or None in row.values():
            fail(f"{args.csv} line {reader.line_num} has the wrong number of columns")
        try:
            x, y, late = float(row["x"]), float(row["y"]), float(row["late"])
        except ValueError:
            fail(f"{args.csv} line {reader.line_num}: x, y or late is not a number")
        if late != late or abs(late) == float("inf"):
            fail(f"{args.csv} line {reader.line_num}: {row['pin']} has no late arrival")
        if row["kind"] not in ("flop", "sram"):
            fail(f"{args.csv} line {reader.line_num}: kind '{row['kind']}' is neither flop nor sram")
        if plain(row["pin"]) in seen:
            fail(f"{args.csv} line {reader.line_num}: {row['pin']} is listed twice")
        seen.add(plain(row["pin"]))
        sinks.append({"pin": plain(row["pin"]), "kind": row["kind"], "x": x, "y": y, "late": late,
                      "driver": plain(row["leaf_driver"]), "root": plain(row["root"]), "mode": row["mode"],
                      "corner": row["corner"]})
if not sinks:
    fail(f"{args.csv} has no sinks of domain {args.domain}")
modes = sorted({(sink["mode"], sink["corner"]) for sink in sinks})
if len(modes) != 1:
    fail(f"{args.csv} mixes modes {modes}")
mode, corner = modes[0]

# Sites, cell sizes and pin directions from the kit's LEFs
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
masters = {}
sites = {}


def read_lef(path):
    name = None
    pin = None
    site = None
    skipping = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                skipping = True
            elif skipping:
                skipping = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "SITE" and name is None:
                site = words[1]
            elif site is not None:
                if words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif words[:2] == ["END", site]:
                    site = None
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "block": False, "outputs": set()}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[:2] == ["CLASS", "BLOCK"]:
                masters[name]["block"] = True
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None


for vt in ("L", "R", "SL"):
    read_lef(os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))

# Placement and nets from the DEF. Only the connections of each net are kept, not its wires.
die = None
rows = []
components = {}
nets = {}
section = None
statement = []
dbu = None
net_name = None
net_open = False
ended = set()
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
if not os.path.isfile(args.def_file):
    fail(f"{args.def_file} does not exist")
line_number = 0
try:
    with open(args.def_file) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    dbu = float(words[3])
                elif words[0] == "DIEAREA":
                    points = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif words[0] == "ROW":
                    rows.append(words)
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                elif words[:2] == ["END", "DESIGN"]:
                    ended.add("DESIGN")
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                ended.add(section)
                section = None
                continue
            if section == "COMPONENTS":
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if statement[0] != "-" or len(statement) < 3:
                    raise ValueError
                place = None
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED") and statement[index + 1] == "(":
                        place = (float(statement[index + 2]), float(statement[index + 3]), statement[index + 5])
                components[plain(statement[1])] = (statement[2], place)
                statement = []
            elif section == "NETS":
                if words[0] == "-":
                    net_name = plain(words[1])
                    nets[net_name] = []
                    net_open = True
                    line = line.split("-", 1)[1].split(None, 1)[1] if len(words) > 2 else ""
                if not net_open:
                    continue
                head = line.split("+", 1)[0].split(";", 1)[0]
                for instance, pin in connection.findall(head):
                    nets[net_name].append((plain(instance), plain(pin)))
                if "+" in line or ";" in line:
                    net_open = False
except (ValueError, IndexError):
    fail(f"{args.def_file} line {line_number} cannot be read")
if dbu is None or die is None or not rows or not components or not nets or len(ended) < 3:
    fail(f"{args.def_file} lacks its units, die area, rows, components, nets or end")
die = tuple(value / dbu for value in die)

for master in sorted({master for master, place in components.values()} - set(masters)):
    path = os.path.join(lef_dir, f"{master}.lef")
    if not os.path.isfile(path):
        fail(f"master {master} of {args.def_file} is in no LEF of the kit")
    read_lef(path)
for master, view in masters.items():
    if view["size"] is None:
        fail(f"the LEF of {master} gives no size")

# Core from the rows
core = [float("inf"), float("inf"), float("-inf"), float("-inf")]
for words in rows:
    if words[2] not in sites:
        fail(f"the site {words[2]} of the rows is in no LEF")
    site_width, row_height = sites[words[2]]
    x, y = float(words[3]) / dbu, float(words[4]) / dbu
    count = int(words[7])
    core = [min(core[0], x), min(core[1], y), max(core[2], x + count * site_width), max(core[3], y + row_height)]


def outline(name):
    master, place = components[name]
    if place is None:
        fail(f"{name} is not placed in {args.def_file}")
    width, height = masters[master]["size"]
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = place[0] / dbu, place[1] / dbu
    return db.DBox(x, y, x + width, y + height)


# The tree below each root of the domain: buffers and inverters by A, gates by CLK
def clock_input(master):
    if re.match(r"(BUF|INV|CKINV|HB)", master):
        return "A"
    if master.startswith("ICG"):
        return "CLK"
    return None


pins_of = {}
for name, connections in nets.items():
    for instance, pin in connections:
        pins_of.setdefault(instance, []).append((pin, name))


def output_nets(instance):
    if instance not in components:
        fail(f"{instance} is a root of {args.domain} in {args.csv} but no component of {args.def_file}")
    outputs = masters[components[instance][0]]["outputs"]
    return sorted(net for pin, net in pins_of.get(instance, []) if pin in outputs)


tree_cells = set()
drives = {}
tree_sinks = {}
roots = sorted({sink["root"] for sink in sinks})
for root in roots:
    front = [(root, net) for net in output_nets(root)]
    if not front:
        fail(f"the root {root} of {args.domain} drives no net in {args.def_file}")
    while front:
        following = []
        for driver, net in front:
            for instance, pin in nets[net]:
                if instance == driver or instance == "PIN":
                    continue
                master = components[instance][0] if instance in components else None
                if master is not None and pin == clock_input(master):
                    if instance in tree_cells:
                        fail(f"{instance} is reached twice in the tree of {args.domain}")
                    tree_cells.add(instance)
                    drives.setdefault(driver, []).append(instance)
                    following.extend((instance, driven) for driven in output_nets(instance))
                elif pin not in masters.get(master, {"outputs": set()})["outputs"]:
                    tree_sinks[f"{instance}/{pin}"] = driver
        front = following
absent = sorted(sink["pin"] for sink in sinks if sink["pin"] not in tree_sinks)
if absent:
    fail(f"{len(absent)} sinks of {args.csv} are not below the roots of {args.domain} in {args.def_file}, "
         f"first {absent[0]}")
# A sink list of another layout can still reach the same pins, so the leaf drivers must agree too.
moved = sorted(sink["pin"] for sink in sinks if tree_sinks[sink["pin"]] != sink["driver"])
if moved:
    first = next(sink for sink in sinks if sink["pin"] == moved[0])
    fail(f"{len(moved)} sinks of {args.csv} have another leaf driver in {args.def_file}, first {moved[0]} "
         f"on {tree_sinks[moved[0]]} against {first['driver']}")

# Marks: the power clock gates, and the trunk cells, whose nets drive other cells of the tree
gates = sorted(cell for cell in tree_cells
               if components[cell][0].startswith("ICG") and not cell.startswith("u_clk_sel."))
trunk = sorted(cell for cell in tree_cells if cell in drives and not components[cell][0].startswith("ICG"))
edges = []
for driver in sorted(drives):
    start = outline(driver).center()
    for load in drives[driver]:
        edges.append(db.DEdge(start, outline(load).center()))
macro_boxes = [outline(name) for name, (master, place) in sorted(components.items()) if masters[master]["block"]]

# Picture: one layer for each colour, shapes and texts apart. Later layers are drawn on top.
shades = [0x30123b, 0x4145ab, 0x4675ed, 0x39a2fc, 0x1bcfd4, 0x24eca6, 0x61fc6c, 0xa4fc3b, 0xd1e834,
          0xf3c63a, 0xfe9b2d, 0xf36315, 0xd93806, 0xb11901, 0x7a0402]
colours = {"die": (0xffffff, 0x404040), "core": (0xffffff, 0x9fc5e8), "macro": (0xf2f2f2, 0x1c4587),
           "edge": (0x7f7f7f, 0x7f7f7f), "gate": (0xffffff, 0x000000), "trunk": (0xc00000, 0x600000),
           "root": (0x000000, 0x000000), "text": (0x202020, 0x202020)}
for index, shade in enumerate(shades):
    colours[f"shade {index}"] = (shade, shade)
order = ["die", "core", "macro"] + [f"shade {index}" for index in range(len(shades))] + \
    ["edge", "gate", "trunk", "root", "text"]
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell(f"qae_{args.domain}_tree")
layers = {key: picture.layer(index + 1, 0) for index, key in enumerate(order)}


def shapes(key):
    return canvas.shapes(layers[key])


def text(string, x, y, size=3.0, halign=db.HAlign.HAlignLeft):
    item = db.DText(string, db.DTrans(db.DVector(x, y)))
    item.size = size
    item.font = 2
    item.halign = halign
    item.valign = db.VAlign.VAlignCenter
    shapes("text").insert(item)


def mark(key, centre, half):
    shapes(key).insert(db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))


shapes("die").insert(db.DBox(*die))
shapes("core").insert(db.DBox(*core))
for box in macro_boxes:
    shapes("macro").insert(box)

earliest = min(sink["late"] for sink in sinks)
latest = max(sink["late"] for sink in sinks)
span = max(latest - earliest, 1e-9)
for sink in sorted(sinks, key=lambda sink: sink["late"]):
    index = min(int((sink["late"] - earliest) / span * len(shades)), len(shades) - 1)
    mark(f"shade {index}", db.DPoint(sink["x"], sink["y"]), 0.7 if sink["kind"] == "sram" else 0.3)
for edge in edges:
    shapes("edge").insert(edge)
for cell in gates:
    mark("gate", outline(cell).center(), 0.45)
for cell in trunk:
    mark("trunk", outline(cell).center(), 0.6)
for root in roots:
    mark("root", outline(root).center(), 1.0)

# Legend under the die: the arrival scale, then the marks in two columns, and the title above the die
left, bottom, right, top = die
label_size = 2.6


def text_width(string, size):
    return 0.9 * size * len(string)


bar_y = bottom - 6.0
bar_width = 50.0
low_label = f"{earliest:.1f} ps"
text(low_label, left, bar_y, label_size)
bar_x = left + text_width(low_label, label_size) + 2.0
step = bar_width / len(shades)
for index in range(len(shades)):
    shapes(f"shade {index}").insert(db.DBox(bar_x + index * step, bar_y - 1.4, bar_x + (index + 1) * step,
                                            bar_y + 1.4))
high_label = f"{latest:.1f} ps"
text(high_label, bar_x + bar_width + 2.0, bar_y, label_size)
text(f"late clock arrival of {len(sinks)} sinks",
     bar_x + bar_width + 2.0 + text_width(high_label, label_size) + 4.0, bar_y, label_size)
srams = [sink for sink in sinks if sink["kind"] == "sram"]
entries = [("root", f"tree root {roots[0]}" if len(roots) == 1 else f"{len(roots)} tree roots"),
           ("trunk", f"{len(trunk)} trunk buffers"),
           ("gate", f"{len(gates)} power clock gates"),
           ("edge", f"{len(edges)} tree driver to tree cell lines"),
           ("macro", f"{len(macro_boxes)} SRAM macros"),
           ("sram", f"{len(srams)} SRAM clock pins, the larger dots")]
column = (right - left) / 2
for index, (key, label) in enumerate(entries):
    x = left + (index % 2) * column
    y = bar_y - 5.0 - (index // 2) * 4.5
    if key == "edge":
        shapes(key).insert(db.DEdge(x, y, x + 4.0, y))
    elif key == "sram":
        mark(f"shade {len(shades) // 2}", db.DPoint(x + 2.0, y), 0.7)
    else:
        shapes(key).insert(db.DBox(x + 1.0, y - 1.0, x + 3.0, y + 1.0))
    text(label, x + 5.5, y, label_size)
title = args.title or f"{args.domain} clock tree, mode {mode}, {corner} corner, extracted, derates off"
text(title, left, top + 4.0, 3.0)

# Render
legend_bottom = bar_y - 5.0 - ((len(entries) - 1) // 2) * 4.5 - 3.0
view_box = db.DBox(left - 3.0, legend_bottom, right + 3.0, top + 8.0)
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
    properties.fill_color, properties.frame_color = colours[key]
    # The die, core, macros and gates are frames, so the sinks show through them.
    properties.dither_pattern = 1 if key in ("die", "core", "gate") else 0
    properties.width = 0 if key.startswith("shade") or key == "text" else 1
    view.set_layer_properties(node, properties)
    node.next()
view.save_image_with_options(args.out, args.width, height, 0, 2, 0, view_box, False)
print(f"clock_tree_picture: {args.domain}, {len(sinks)} sinks from {earliest:.1f} to {latest:.1f} ps, "
      f"{len(trunk)} trunk buffers, {len(gates)} gates, {len(edges)} tree edges, {args.width} x {height} px")
