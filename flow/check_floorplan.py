#!/usr/bin/env python3
"""Holds the placed layout of level qae and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from outline import read_lef_sizes, read_settings  # noqa: E402

NORTH_ORDER = [
    "cmd_valid", "cmd_ready", "cmd_data", "cpl_valid", "cpl_ready", "cpl_data",
    "chi_txreq_flitv", "chi_txreq_flit", "chi_txreq_lcrdv",
    "chi_rxrsp_flitv", "chi_rxrsp_flit", "chi_rxrsp_lcrdv",
    "chi_txrsp_flitv", "chi_txrsp_flit", "chi_txrsp_lcrdv",
    "chi_rxsnp_flitv", "chi_rxsnp_flit", "chi_rxsnp_lcrdv",
    "chi_rxdat_flitv", "chi_rxdat_flit", "chi_rxdat_lcrdv",
    "chi_txdat_flitv", "chi_txdat_flit", "chi_txdat_lcrdv",
]
NORTH_PREFIXES = ("cmd_", "cpl_", "chi_")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ALLOWED_MACRO_ORIENTATIONS = {"N", "FN", "S", "FS"}
REPEATER = re.compile(r"^(BUFx|INVx|CKINV|HB\dx)")
SPARE = re.compile(r"^spare_(\w+?)_(\d+)$")
SPARE_TIE = re.compile(r"^spare_(\w+)_tie$")
EAST_COLUMN = ("fakeram_256x128", "fakeregfile_64x64")


class Check:
    def __init__(self):
        self.failures = []
        self.passes = []

    def expect(self, ok, what):
        (self.passes if ok else self.failures).append(what)


def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, flags=re.S | re.M)
    if not match:
        sys.exit(f"check_floorplan: no {name} section in the DEF")
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\S+)", text, flags=re.M):
        x, y, sites, step = (float(v) for v in match.groups())
        rows.append((x / units, y / units, sites, step / units))

    components = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        components[unescape(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for statement in section(text, "PINS"):
        name = statement.split()[1]
        if "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \)", statement)
        pins[unescape(name)] = {
            "net": unescape(re.search(r"\+ NET (\S+)", statement).group(1)),
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
        }

    nets = {}
    routed_layers = set()
    for statement in section(text, "NETS"):
        name = unescape(statement.split()[1])
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", statement)
                      if not re.match(r"^-?\d+$", a)]
        routed_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d|Pad)", statement))
    return die, rows, components, pins, nets, routed_layers


def read_lef_pins(paths):
    """Signal pins of each LEF macro by direction, supplies left out."""
    pins = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins


def interval_length(start, end, cuts):
    """Length of [start, end) that none of the intervals in cuts covers."""
    length, position = 0.0, start
    for cut_start, cut_end in sorted(cuts):
        if cut_end <= position or cut_start >= end:
            continue
        length += max(0.0, cut_start - position)
        position = max(position, cut_end)
    return length + max(0.0, end - position)


def layer_index(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else -1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--outline", required=True, help="outline.json of the floorplan stage")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--placed-def", help="placed DEF of the start, whose cells a metal-only ECO keeps, for the "
                        "utilization after placement")
    parser.add_argument("--used-spares", help="record of a metal-only ECO: its 'spare NAME ...' lines name the spares in use")
    parser.add_argument("--place-script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "place.tcl"))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    outline = json.load(open(args.outline))
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    macro_masters = settings["macro_masters"].split()
    lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lefs += [os.path.join(lef_dir, f"{macro}.lef") for macro in macro_masters]
    sizes, _ = read_lef_sizes(lefs)
    lef_pins = read_lef_pins(lefs[:3])
    die, rows, components, pins, nets, routed_layers = read_def(args.def_file)
    check = Check()

    # outline and utilization
    core = outline["core_um"]
    row_box = (min(r[0] for r in rows), min(r[1] for r in rows),
               max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + float(settings["row_height"]))
    check.expect(all(abs(a - b) < 0.06 for a, b in zip(row_box, core)),
                 f"rows span the planned core {core} (rows {[round(v, 3) for v in row_box]})")
    check.expect(abs(die[2] - outline["die_um"][2]) < 0.001 and abs(die[3] - outline["die_um"][3]) < 0.001,
                 f"die {die[2]:.3f} x {die[3]:.3f} um is the planned outline")
    frozen_die = [float(value) for value in settings["frozen_die"].split()]
    check.expect(abs(die[2] - die[0] - frozen_die[0]) < 0.001 and abs(die[3] - die[1] - frozen_die[1]) < 0.001,
                 f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um is the frozen outline "
                 f"({frozen_die[0]:.3f} x {frozen_die[1]:.3f} um)")
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = max(width / height, height / width)
    check.expect(aspect <= float(settings["aspect_limit"]) + 1e-9, f"aspect {aspect:.3f} at most {settings['aspect_limit']}")

    unknown = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    check.expect(not unknown, f"every master has a LEF size (unknown: {unknown[:5]})")
    macros = {n: c for n, c in components.items() if c["master"] in macro_masters}
    cells = {n: c for n, c in components.items() if c["master"] in sizes and c["master"] not in macro_masters
             and not c["master"].startswith(("FILLER", "DECAP"))}
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros.values())
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells.values())
    if args.placed_def:
        placed_components = read_def(args.placed_def)[2]
        cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in placed_components.values()
                        if c["master"] in sizes and c["master"] not in macro_masters
                        and not c["master"].startswith(("FILLER", "DECAP")))
    utilization = cell_area / (width * height - macro_area)
    target = float(settings["utilization"])
    tolerance = float(settings["utilization_tolerance"])
    # The outline step puts the netlist at hand into the frozen core, within the tolerance of the
    # starting utilization, and placement may only add to that (port and repair buffers), never more
    # than the tolerance. RTL changes after the freeze move the first figure, not the second.
    at_outline = outline["utilization_planned"]
    check.expect(abs(at_outline - target) <= tolerance + 1e-9,
                 f"utilization at the outline {at_outline:.3f}, within {tolerance:.2f} of {target:.2f}")
    check.expect(utilization <= at_outline + tolerance,
                 f"utilization {utilization:.3f} (cells {cell_area:.0f} um2 over core {width * height:.0f} "
                 f"less macros {macro_area:.0f} um2), at most {tolerance:.2f} over the {at_outline:.3f} "
                 f"at the outline")
    planned = sum(int(count) for count in settings["macro_counts"].split())
    check.expect(len(macros) == planned, f"all {planned} planned macros placed ({len(macros)} found)")

    # macros: orientation, inside the core, halos kept free of cells
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    boxes = []
    for name, macro in sorted(macros.items()):
        w, h = sizes[macro["master"]]
        check.expect(macro["status"] in ("FIXED", "FIRM", "PLACED"), f"macro {name} is placed")
        if macro["x"] is None:
            continue
        check.expect(macro["orient"] in ALLOWED_MACRO_ORIENTATIONS,
                     f"macro {name} is upright ({macro['orient']}), never turned 90 degrees")
        if macro["orient"] in ALLOWED_MACRO_ORIENTATIONS:
            box = (macro["x"], macro["y"], macro["x"] + w, macro["y"] + h)
        else:
            box = (macro["x"], macro["y"], macro["x"] + h, macro["y"] + w)
        check.expect(box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6
                     and box[3] <= core[3] + 1e-6, f"macro {name} lies inside the core")
        boxes.append((name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
    intruders = []
    for name, cell in cells.items():
        if cell["x"] is None:
            intruders.append((name, "unplaced"))
            continue
        w, h = sizes[cell["master"]]
        for macro, (x0, y0, x1, y1) in boxes:
            if cell["x"] < x1 - 1e-6 and cell["x"] + w > x0 + 1e-6 and cell["y"] < y1 - 1e-6 and cell["y"] + h > y0 + 1e-6:
                intruders.append((name, macro))
                break
    check.expect(not intruders, f"no cell is unplaced or inside a macro halo of {halo_x} x {halo_y} um "
                                f"({len(intruders)} found, first {intruders[:3]})")

    # pins: sides, layers and the north order
    north_layers = settings["north_layers"].split()
    west_layers = settings["west_layers"].split()
    wrong_side = []
    for name, pin in pins.items():
        if pin["x"] is None:
            wrong_side.append((name, "unplaced"))
            continue
        if name.startswith(NORTH_PREFIXES):
            if abs(pin["y"] - die[3]) > 0.2 or pin["layer"] not in north_layers:
                wrong_side.append((name, pin["layer"], pin["x"], pin["y"]))
        elif abs(pin["x"] - die[0]) > 0.2 or pin["layer"] not in west_layers:
            wrong_side.append((name, pin["layer"], pin["x"], pin["y"]))
    check.expect(not wrong_side, f"ports cmd_, cpl_ and chi_ on the north edge on {north_layers}, the rest on the "
                                 f"west edge on {west_layers} ({len(wrong_side)} wrong, first {wrong_side[:3]})")

    def north_key(name):
        match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
        base, bit = match.group(1), int(match.group(2) or 0)
        return (NORTH_ORDER.index(base), bit) if base in NORTH_ORDER else None

    north_names = [n for n in pins if n.startswith(NORTH_PREFIXES)]
    unordered = [n for n in north_names if north_key(n) is None]
    north = sorted((p["x"], n) for n, p in pins.items() if north_key(n) is not None and p["x"] is not None)
    keys = [north_key(n) for _, n in north]
    check.expect(keys == sorted(keys) and not unordered and len(keys) == len(north_names) == 1054,
                 f"the 1,054 north pins run west to east in the mesh stop's order "
                 f"({len(keys)} found, {len(unordered)} outside the order)")

    # routing layers, from the settings, the placement script and any routes in the DEF
    top_signal = settings["signal_layers"].split("-")[1]
    top_clock = settings["clock_layers"].split("-")[1]
    check.expect(layer_index(top_signal) <= layer_index("M7") and layer_index(top_clock) <= layer_index("M7"),
                 f"signal layers {settings['signal_layers']} and clock layers {settings['clock_layers']} end at M7 or below")
    script = open(args.place_script).read()
    check.expect(re.search(r"set_routing_layers -signal \$signal_layers -clock \$clock_layers", script) is not None,
                 "the placement script sets those routing layers")
    high = sorted(l for l in routed_layers if layer_index(l) > layer_index("M7"))
    check.expect(not high, f"no signal route above M7 ({high})")
    high_pins = sorted({p["layer"] for p in pins.values() if layer_index(p["layer"]) > layer_index("M7")})
    check.expect(not high_pins, f"no signal pin above M7 ({high_pins})")

    # scan chains: scan_in[i] to scan_out[i] through SI and QN, one clock domain each
    pin_nets = {n: p["net"] for n, p in pins.items()}
    net_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def clock_root(net, depth=0):
        for inst, pin in nets.get(net, []):
            if inst == "PIN" or depth > 32:
                continue
            master = components.get(inst, {}).get("master", "")
            if (pin == "Y" and REPEATER.match(master)) or (pin == "GCLK" and master.startswith("ICG")):
                source = net_of.get((inst, "CLK" if master.startswith("ICG") else "A"))
                return clock_root(source, depth + 1) if source else net
        return net

    # Repair may buffer the scan path, so SI pins are looked for through buffers and inverters.
    def buffered(net):
        return scan_loads(net, with_nets=True)[1]

    def scan_loads(net, with_nets=False):
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                master = components.get(inst, {}).get("master", "")
                if pin == "SI":
                    found.append(inst)
                elif pin == "A" and REPEATER.match(master) and (inst, "Y") in net_of:
                    pending.append(net_of[(inst, "Y")])
        return (found, seen) if with_nets else found

    # Spare cells are off the chains whatever their master.
    def is_spare(name):
        return SPARE.match(name) is not None or SPARE_TIE.match(name) is not None

    chains = int(settings["scan_chains"])
    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDFH") and not is_spare(n)}
    stitched = set()
    for index in range(chains):
        net = pin_nets.get(f"scan_in[{index}]")
        end = pin_nets.get(f"scan_out[{index}]")
        members = []
        while net is not None and end not in buffered(net) and len(members) <= len(scan_flops):
            loads = scan_loads(net)
            if len(loads) != 1:
                break
            members.append(loads[0])
            net = net_of.get((loads[0], "QN"))
        domains = {clock_root(net_of.get((flop, "CLK"))) for flop in members}
        check.expect(net is not None and end in buffered(net) and members,
                     f"chain {index} runs from scan_in[{index}] to scan_out[{index}] ({len(members)} flops)")
        check.expect(len(domains) == 1, f"chain {index} stays in one clock domain ({sorted(domains)[:4]})")
        check.expect(not stitched & set(members), f"chain {index} shares no flop with another chain")
        last = members[-1] if members else ""
        check.expect(not fnmatch.fnmatchcase(last, settings["sync_first_stage"]),
                     f"chain {index} does not end on a synchronizer's first stage ({last})")
        stitched |= set(members)
    missing = scan_flops - stitched
    check.expect(scan_flops and not missing, f"all {len(scan_flops)} scan flops are on a chain ({len(missing)} are not)")
    plain = sorted(n for n, c in components.items() if re.match(r"DFFHQNx\d", c["master"]))
    excluded = settings["scan_exclude"].split()
    strays = [n for n in plain if not is_spare(n) and not any(fnmatch.fnmatchcase(n, pattern) for pattern in excluded)]
    check.expect(not strays, f"every plain flop lies in a block kept off the chains ({len(strays)} do not, first {strays[:3]})")

    # spare cells: islands, mix and share, ties, open outputs, clock, size of each island
    flavour = settings["spare_flavour"]
    words = settings["spare_mix"].split()
    mix = [master + flavour for master, count in zip(words[0::2], words[1::2]) for _ in range(int(count))]
    planned = [f"grid{index}" for index in range(int(settings["spare_grid_islands"]))]
    words = settings["spare_focus"].split()
    for label, _, count in zip(words[0::3], words[1::3], words[2::3]):
        planned += [f"{label}{index}" for index in range(int(count))]
    islands = {}
    for name in components:
        match = SPARE.match(name)
        if match:
            islands.setdefault(match.group(1), {})[int(match.group(2))] = name
    for island in planned:
        members = islands.get(island, {})
        wrong = [members[index] for index, master in enumerate(mix)
                 if index in members and components[members[index]]["master"] != master]
        check.expect(len(members) == len(mix) and sorted(members) == list(range(len(mix))) and not wrong,
                     f"island {island} holds its {len(mix)} spare cells ({len(members)} found, "
                     f"{len(wrong)} of another master)")
    unplanned = sorted(set(islands) - set(planned))
    check.expect(not unplanned, f"no spare cell outside the {len(planned)} planned islands ({unplanned[:3]})")
    spares = [name for members in islands.values() for name in members.values()]
    logic = [n for n, c in cells.items() if c["master"] != settings["tap_master"]]
    share = 100.0 * len(spares) / max(1, len(logic))
    low, high = (float(value) for value in settings["spare_share"].split())
    check.expect(low <= share <= high, f"{len(spares)} spare cells in all, {share:.2f}% of the {len(logic)} "
                                       f"standard cells, within {low}% to {high}%")

    clock_nets = {}
    for flop in scan_flops:
        net = net_of.get((flop, "CLK"))
        clock_nets[net] = clock_nets.get(net, 0) + 1
    flop_roots = {}
    for net, count in clock_nets.items():
        root = clock_root(net)
        flop_roots[root] = flop_roots.get(root, 0) + count
    main_root = max(flop_roots, key=flop_roots.get) if flop_roots else None
    loose, driven, unclocked, spread, idle = [], [], [], [], []
    # A spare that a metal-only ECO took into use has every input off the tie and its output driving.
    used = set()
    if args.used_spares:
        with open(args.used_spares) as record:
            used = {line.split()[1] for line in record if line.startswith("spare ")}
        unknown = sorted(used - set(spares))
        check.expect(used and not unknown, f"the {len(used)} spares in use are spare cells ({unknown[:3]} are not)")
    span = float(settings["spare_island_span"])
    for island, members in sorted(islands.items()):
        tie = f"spare_{island}_tie"
        tie_pins = lef_pins.get(components.get(tie, {}).get("master"), {})
        tie_net = next((net_of.get((tie, pin)) for pin, way in tie_pins.items() if way == "OUTPUT"), None)
        if components.get(tie, {}).get("master") != settings["spare_tie"] or tie_net is None:
            loose.append(f"{island} has no {settings['spare_tie']} driving a net")
        outlines = []
        for name in members.values():
            cell = components[name]
            if name in used:
                pins = lef_pins.get(cell["master"], {}).items()
                if any(way == "INPUT" and pin != "CLK" and net_of.get((name, pin)) in (None, tie_net)
                       for pin, way in pins) or any(way == "OUTPUT" and net_of.get((name, pin)) is None
                                                    for pin, way in pins):
                    idle.append(name)
                continue
            for pin, way in lef_pins.get(cell["master"], {}).items():
                net = net_of.get((name, pin))
                if way == "OUTPUT" and net is not None:
                    driven.append(f"{name}/{pin}")
                elif way == "INPUT" and pin == "CLK" and clock_root(net) != main_root:
                    unclocked.append(f"{name}/{pin}")
                elif way == "INPUT" and pin != "CLK" and (net is None or net != tie_net):
                    loose.append(f"{name}/{pin}")
            if cell["x"] is not None:
                width, height = sizes[cell["master"]]
                outlines.append((cell["x"], cell["y"], cell["x"] + width, cell["y"] + height))
        if outlines:
            extent = (max(b[2] for b in outlines) - min(b[0] for b in outlines),
                      max(b[3] for b in outlines) - min(b[1] for b in outlines))
            if max(extent) > span:
                spread.append(f"{island} {extent[0]:.1f} x {extent[1]:.1f} um")
    check.expect(not loose, f"every spare input is on the tie of its island ({len(loose)} are not, first {loose[:3]})")
    check.expect(not driven, f"every spare output is open ({len(driven)} drive a net, first {driven[:3]})")
    check.expect(not unclocked, f"every spare flop is clocked from the tree of most scan flops, {main_root} "
                                f"({len(unclocked)} are not, first {unclocked[:3]})")
    if used:
        check.expect(not idle, f"every spare in use is off its tie and drives a net ({len(idle)} are not, first {idle[:3]})")
    check.expect(not spread, f"every island lies within {span:.0f} x {span:.0f} um ({len(spread)} do not, first {spread[:3]})")

    # Density of each floorplan region: cells and taps over its rows, less macros and halos. The east
    # column is the banks' and DAT FIFOs' column at the east core edge, the west region the rest.
    column = [m for m in macros.values() if m["master"] in EAST_COLUMN and m["x"] is not None]
    column_x = min(m["x"] for m in column) if column else core[2]
    check.expect(column and abs(core[2] - column_x - outline["east_column_um"][0]) < 0.06,
                 f"east column starts at x = {column_x:.3f} um, {core[2] - column_x:.3f} um wide "
                 f"(outline {outline['east_column_um'][0]:.3f} um)")
    regions = {"west region": (core[0], column_x), "east column": (column_x, core[2])}
    row_height = float(settings["row_height"])
    rows_in = {name: 0.0 for name in regions}
    cells_in = {name: 0.0 for name in regions}
    for x, y, sites, step in rows:
        cuts = [(b[0], b[2]) for _, b in boxes if b[1] < y + row_height - 1e-6 and b[3] > y + 1e-6]
        for name, (x0, x1) in regions.items():
            start, end = max(x, x0), min(x + sites * step, x1)
            if end > start:
                rows_in[name] += interval_length(start, end, cuts) * row_height
    for cell in cells.values():
        if cell["x"] is None:
            continue
        width, height = sizes[cell["master"]]
        for name, (x0, x1) in regions.items():
            cells_in[name] += max(0.0, min(cell["x"] + width, x1) - max(cell["x"], x0)) * height
    if min(rows_in.values()) <= 0:
        sys.exit(f"check_floorplan: a region has no rows ({rows_in})")
    mean = 100.0 * sum(cells_in.values()) / sum(rows_in.values())
    tolerance = float(settings["region_tolerance"])
    print(f"density: core {sum(cells_in.values()):.0f} um2 of cells in {sum(rows_in.values()):.0f} um2 of rows, {mean:.1f}%")
    for name in regions:
        density = 100.0 * cells_in[name] / rows_in[name]
        offset = density - mean
        print(f"density: {name} {cells_in[name]:.0f} um2 of cells in {rows_in[name]:.0f} um2 of rows, {density:.1f}%")
        check.expect(abs(offset) <= tolerance, f"{name} at {density:.1f}% of its rows, {abs(offset):.2f} points "
                                               f"{'over' if offset > 0 else 'under'} the core's {mean:.1f}% "
                                               f"(at most {tolerance:.0f})")

    for item in check.passes:
        print(f"pass: {item}")
    for item in check.failures:
        print(f"FAIL: {item}")
    print(f"{len(check.passes)} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
