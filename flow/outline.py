#!/usr/bin/env python3
"""Die and core outline of level qae from the synthesized netlist's cell area."""

import argparse
import json
import math
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "logic", "parameter", "localparam", "supply0", "supply1", "tri"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        counts = {}
        for statement in match.group(2).split(";"):
            instance = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(",
                                statement, flags=re.S)
            if instance and instance.group(1) not in KEYWORDS:
                counts[instance.group(1)] = counts.get(instance.group(1), 0) + 1
        modules[match.group(1)] = counts
    return modules


def flatten(modules, top):
    total = {}

    def walk(name, factor, depth):
        if depth > 64:
            sys.exit(f"outline: module nesting too deep at {name}")
        for master, count in modules[name].items():
            if master in modules:
                walk(master, factor * count, depth + 1)
            else:
                total[master] = total.get(master, 0) + factor * count

    if top not in modules:
        sys.exit(f"outline: top module {top} not in the netlist")
    walk(top, 1, 0)
    return total


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="qae")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, classes = read_lef_sizes(args.lef)
    masters = flatten(read_netlist(args.netlist), args.top)

    unknown = sorted(m for m in masters if m not in sizes)
    if unknown:
        sys.exit(f"outline: no LEF size for {', '.join(unknown)}")

    # The outline holds every planned macro, also while the netlist's core is a stub without its own.
    macro_names = settings["macro_masters"].split()
    planned = dict(zip(macro_names, (int(c) for c in settings["macro_counts"].split())))
    macro_area = 0.0
    macro_count = 0
    macro_rows = 0.0
    for master, count in planned.items():
        width, height = sizes[master]
        macro_area += count * width * height
        macro_count += count
        macro_rows += count * height / float(settings["row_height"])
        if masters.get(master, 0) != count:
            print(f"outline: note, the netlist has {masters.get(master, 0)} of the {count} planned {master}")

    cell_area = 0.0
    scan_growth = 0.0
    cell_count = 0
    for master, count in masters.items():
        width, height = sizes[master]
        if master in macro_names or classes.get(master) == "BLOCK":
            continue
        cell_area += count * width * height
        cell_count += count
        # Every plain flop becomes the scan flop of the same drive, so the outline is sized for it.
        swap = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if swap:
            scan = f"SDFHx{swap.group(1)}_ASAP7_75t_{swap.group(2)}"
            scan_growth += count * (sizes[scan][0] * sizes[scan][1] - width * height)

    row = float(settings["row_height"])
    site = float(settings["site_width"])
    utilization = float(settings["utilization"])
    tap_width, tap_height = sizes[settings["tap_master"]]
    tap_distance = float(settings["tap_distance"])

    # east column, top to bottom: port strip, FIFO row, channel, banks, a strip tall enough for taps
    fifo_width, fifo_height = sizes["fakeregfile_64x64"]
    bank_width, bank_height = sizes["fakeram_256x128"]
    column_height = (float(settings["port_strip"]) + fifo_height + float(settings["fifo_bank_channel"])
                     + bank_height + float(settings["min_row_run"]))
    column_width = 4 * bank_width + 2 * float(settings["bank_channel"])
    fifo_row_width = 8 * fifo_width + 4 * float(settings["fifo_channel"])
    ticket_width = sizes["fakeregfile_128x64"][0]
    waiter_width = sizes["fakeram7_256x34"][0]
    west_min = (2 * ticket_width + float(settings["pair_channel"]) + float(settings["column_channel"])
                + waiter_width + float(settings["min_row_run"]))

    # taps: one per tap distance in every row, plus an end cap at both ends of every row run
    taps_area = 0.0
    for _ in range(3):
        core_area = macro_area + (cell_area + scan_growth + taps_area) / utilization
        height = snap_up(max(math.sqrt(core_area), column_height), row)
        width = snap_up(max(core_area / height, column_width + west_min), site)
        rows = height / row
        taps_area = (rows * (width / tap_distance + 2) + 2 * macro_rows) * tap_width * tap_height

    # From RTL freeze on the core is fixed. A smaller netlist leaves it emptier, since the outline is
    # never shrunk or padded to follow the netlist, but a larger one must still fit.
    if "frozen_core" in settings:
        width, height = (float(value) for value in settings["frozen_core"].split())
        rows = height / row
        taps_area = (rows * (width / tap_distance + 2) + 2 * macro_rows) * tap_width * tap_height
        frozen_utilization = (cell_area + scan_growth + taps_area) / (width * height - macro_area)
        ceiling = utilization + float(settings["utilization_tolerance"])
        if frozen_utilization > ceiling:
            sys.exit(f"outline: the netlist fills the frozen core to {frozen_utilization:.3f}, over {ceiling:.2f}")

    aspect = max(width / height, height / width)
    problems = []
    if aspect > float(settings["aspect_limit"]):
        problems.append(f"aspect {aspect:.3f} over {settings['aspect_limit']}")
    if abs(fifo_row_width - column_width) > 0.01:
        problems.append(f"FIFO row {fifo_row_width:.2f} um and bank row {column_width:.2f} um differ")
    if problems:
        sys.exit("outline: " + "; ".join(problems))

    if "frozen_core" not in settings and width * height > core_area + width * row:
        print("outline: note, the macro arrangement, not the cell area, sets the core")
    margin = float(settings["core_margin"])
    die = (0.0, 0.0, round(width + 2 * margin, 3), round(height + 2 * margin, 3))
    core = (margin, margin, round(margin + width, 3), round(margin + height, 3))
    placeable = width * height - macro_area
    record = {
        "std_cells": cell_count,
        "std_cell_area_um2": round(cell_area, 1),
        "scan_growth_um2": round(scan_growth, 1),
        "tap_estimate_um2": round(taps_area, 1),
        "macros": macro_count,
        "macro_area_um2": round(macro_area, 1),
        "die_um": list(die),
        "core_um": list(core),
        "core_area_um2": round(width * height, 1),
        "aspect": round(aspect, 3),
        "utilization_planned": round((cell_area + scan_growth + taps_area) / placeable, 4),
        "east_column_um": [round(column_width, 3), round(column_height, 3)],
    }
    with open(args.json, "w") as handle:
        json.dump(record, handle, indent=2)
        handle.write("\n")
    with open(args.tcl, "w") as handle:
        handle.write("# Generated by flow/outline.py from the synthesized netlist; do not edit\n")
        handle.write(f"set die_area {{{' '.join(f'{v:.3f}' for v in die)}}}\n")
        handle.write(f"set core_area {{{' '.join(f'{v:.3f}' for v in core)}}}\n")
    print(f"outline: cells {cell_area:.0f} um2 + scan {scan_growth:.0f} + taps {taps_area:.0f}, "
          f"macros {macro_area:.0f} um2 ({macro_count}), core {width:.3f} x {height:.3f} um, "
          f"die {die[2]:.3f} x {die[3]:.3f} um, utilization {record['utilization_planned']:.3f}")


if __name__ == "__main__":
    main()
