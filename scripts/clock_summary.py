#!/usr/bin/env python3
"""Clock record of level qae: skew, insertion and spread of each domain, from the lists of scripts/clock_sinks.tcl."""

import argparse
import csv
import math
import os
import sys
from collections import Counter, defaultdict

SINK_COLUMNS = ["mode", "corner", "domain", "pin", "kind", "x", "y", "late", "early", "levels", "gate",
                "leaf_driver", "leaf_master", "delay_cells", "root", "delay_path"]
DELAY_COLUMNS = ["mode", "corner", "domain", "kind", "cell", "master", "x", "y", "input_late", "output_late",
                 "added", "sinks", "loads"]
DELAY_KINDS = [("early_leaf_delay", "early leaf delays"), ("sram_clock_buffer", "SRAM clock buffers"),
               ("shift_delay", "shift delay chains")]
PERCENTILES = [0, 1, 50, 99, 100]
SMALL_DOMAIN = 50
ALWAYS_SHOWN = ["clk_reg"]


def fail(message):
    sys.exit(f"clock_summary: {message}")


def read_table(path, columns, empty_allowed=False):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        header = reader.fieldnames or []
        missing = [column for column in columns if column not in header]
        if missing:
            fail(f"{path} lacks the columns {', '.join(missing)}")
        rows = []
        for row in reader:
            if None in row or any(row[column] is None for column in columns):
                fail(f"{path} line {reader.line_num} does not have the {len(header)} columns of its header")
            rows.append((reader.line_num, row))
    if not rows and not empty_allowed:
        fail(f"{path} has no rows")
    return rows


def number(path, line, row, column, allow_nan=False):
    try:
        value = float(row[column])
    except ValueError:
        fail(f"{path} line {line}: {column} '{row[column]}' is not a number")
    if math.isinf(value) or (math.isnan(value) and not allow_nan):
        fail(f"{path} line {line}: {column} is {row[column]}, so {row.get('pin', row.get('cell'))} is not timed")
    return value


def whole(path, line, row, column):
    try:
        return int(row[column])
    except ValueError:
        fail(f"{path} line {line}: {column} '{row[column]}' is not a whole number")


def read_sinks(path):
    sinks = []
    seen = set()
    modes = set()
    for line, row in read_table(path, SINK_COLUMNS):
        if row["kind"] not in ("flop", "sram"):
            fail(f"{path} line {line}: kind '{row['kind']}' is neither flop nor sram")
        if row["pin"] in seen:
            fail(f"{path} line {line}: {row['pin']} is listed twice")
        seen.add(row["pin"])
        modes.add((row["mode"], row["corner"]))
        path_cells = [] if row["delay_path"] == "-" else row["delay_path"].split()
        count = whole(path, line, row, "delay_cells")
        if count != len(path_cells):
            fail(f"{path} line {line}: delay_cells {count} against {len(path_cells)} names in delay_path")
        sinks.append({
            "mode": row["mode"], "corner": row["corner"], "domain": row["domain"], "pin": row["pin"],
            "kind": row["kind"], "x": number(path, line, row, "x"), "y": number(path, line, row, "y"),
            "late": number(path, line, row, "late"), "early": number(path, line, row, "early"),
            "levels": whole(path, line, row, "levels"), "gate": row["gate"].replace("\\", ""), "root": row["root"],
            "delay_path": path_cells,
        })
    if len(modes) != 1:
        fail(f"{path} mixes modes and corners {sorted(modes)}")
    return sinks


def read_delays(path, mode):
    cells = []
    # A layout may need no delay cells, which leaves the list with its header alone.
    for line, row in read_table(path, DELAY_COLUMNS, empty_allowed=True):
        if row["mode"] != mode:
            fail(f"{path} line {line}: mode {row['mode']} in the delay cells of mode {mode}")
        if row["kind"] not in [kind for kind, label in DELAY_KINDS]:
            fail(f"{path} line {line}: unknown delay cell kind '{row['kind']}'")
        sinks = whole(path, line, row, "sinks")
        added = number(path, line, row, "added", allow_nan=sinks == 0)
        cells.append({"domains": row["domain"].split() if row["domain"] != "-" else [], "kind": row["kind"],
                      "cell": row["cell"], "added": added, "sinks": sinks,
                      "loads": row["loads"].split() if row["loads"] != "-" else []})
    return cells


# Nearest rank, so that each figure is the arrival of a real sink
def percentile(ordered, share):
    rank = max(1, math.ceil(share / 100 * len(ordered)))
    return ordered[rank - 1]


def where(sink):
    gate = sink["gate"] if sink["gate"] != "-" else "no gate"
    return f"{sink['pin']} at ({sink['x']:.2f}, {sink['y']:.2f}) um, {sink['levels']} levels, {gate}"


def spread(values):
    if not values:
        return "      -       -       -"
    return f"{sum(values) / len(values):7.1f} {min(values):7.1f} {max(values):7.1f}"


def kind_of(name):
    if name.startswith("early_leaf_delay_"):
        return "early_leaf_delay"
    if name.startswith("sram_clock_buffer_"):
        return "sram_clock_buffer"
    if "_shift_delay_" in name:
        return "shift_delay"
    fail(f"delay cell {name} on a sink path is of no known kind")


def domain_record(mode, domain, sinks, delay_cells, shift_listed):
    flops = [sink for sink in sinks if sink["kind"] == "flop"]
    srams = [sink for sink in sinks if sink["kind"] == "sram"]
    earliest = min(sinks, key=lambda sink: (sink["early"], sink["pin"]))
    latest = max(sinks, key=lambda sink: (sink["late"], sink["pin"]))
    skew = latest["late"] - earliest["early"]
    lates = sorted(sink["late"] for sink in sinks)
    gap = sum(sink["late"] - sink["early"] for sink in sinks) / len(sinks)
    lines = [f"{mode} {domain} ({sinks[0]['corner']}): {len(sinks)} sinks, {len(flops)} flops and "
             f"{len(srams)} SRAM pins",
             f"  skew {skew:.1f} ps (latest late {latest['late']:.1f} less earliest early {earliest['early']:.1f}), "
             f"insertion {latest['late']:.1f} ps",
             f"  earliest early {earliest['early']:.1f} ps: {where(earliest)}",
             f"  latest late {latest['late']:.1f} ps: {where(latest)}",
             f"  late less early, mean over the sinks {gap:.1f} ps",
             "  late percentiles " + ", ".join(f"{share}%: {percentile(lates, share):.1f}" for share in PERCENTILES)
             + " ps"]
    levels = Counter(sink["levels"] for sink in sinks)
    lines.append("  levels " + ", ".join(f"{level}: {levels[level]}" for level in sorted(levels)))

    lines.append("  late (ps)           sinks    mean     min     max")
    groups = [("gated flops", [sink["late"] for sink in flops if sink["gate"] != "-"]),
              ("ungated flops", [sink["late"] for sink in flops if sink["gate"] == "-"]),
              ("SRAM pins", [sink["late"] for sink in srams])]
    for label, values in groups:
        lines.append(f"    {label:<15} {len(values):6d} {spread(values)}")

    # delay cells on the paths, then what each kind adds
    on_paths = [sink for sink in sinks if sink["delay_path"]]
    by_kind = defaultdict(set)
    paths_by_kind = Counter()
    for sink in on_paths:
        kinds = set()
        for name in sink["delay_path"]:
            by_kind[kind_of(name)].add(name)
            kinds.add(kind_of(name))
        paths_by_kind.update(kinds)
    listed = {cell["cell"]: cell for cell in delay_cells if domain in cell["domains"]}
    for names in by_kind.values():
        absent = sorted(names - set(listed))
        if absent:
            fail(f"{mode} {domain}: delay cells {', '.join(absent)} lie on sink paths but not in the delay cell list")
    parts = [f"{label} on {paths_by_kind[kind]} paths, {len(by_kind[kind])} cells"
             for kind, label in DELAY_KINDS if by_kind[kind]]
    lines.append(f"  paths through delay cells {len(on_paths)}" + (": " + ", ".join(parts) if parts else ""))
    lines.append("  added late (ps)        cells   total    mean")
    for kind, label in DELAY_KINDS:
        cells = [cell for cell in listed.values() if cell["kind"] == kind]
        if kind == "shift_delay" and not shift_listed:
            lines.append(f"    {label:<20} listed in shift mode only")
            continue
        total = sum(cell["added"] for cell in cells)
        mean = f"{total / len(cells):7.1f}" if cells else "      -"
        lines.append(f"    {label:<20} {len(cells):5d} {total:7.1f} {mean}")

    # A domain with several roots is the scan clock, whose trees each hang off one test mux.
    roots = sorted({sink["root"] for sink in sinks})
    if len(roots) > 1:
        lines.append("  tree after mux   chain       sinks  late median     min     max  chain cells  chain ps")
        for root in roots:
            values = sorted(sink["late"] for sink in sinks if sink["root"] == root)
            chain = chain_of(root, listed)
            name = chain[0]["cell"].split("_shift_delay_")[0] if chain else "-"
            lines.append(f"    {root:<13} {name:<10} {len(values):6d} {percentile(values, 50):12.1f} {values[0]:7.1f} "
                         f"{values[-1]:7.1f} {len(chain):12d} {sum(cell['added'] for cell in chain):9.1f}")
    return lines


# The chain ahead of a test mux, walked back from the delay cell that drives the mux
def chain_of(root, listed):
    driver_of = {}
    for cell in listed.values():
        if cell["kind"] == "shift_delay":
            for load in cell["loads"]:
                driver_of.setdefault(load, []).append(cell)
    chain = []
    target = root
    while target in driver_of:
        drivers = driver_of[target]
        if len(drivers) != 1:
            fail(f"{len(drivers)} shift delay cells drive {target}")
        chain.append(drivers[0])
        target = drivers[0]["cell"]
        if len(chain) > len(listed):
            fail(f"the shift delay chain ahead of {root} loops")
    return chain


parser = argparse.ArgumentParser()
parser.add_argument("--csv", action="append", required=True,
                    help="sink list of scripts/clock_sinks.tcl, its delay cell list beside it")
args = parser.parse_args()

seen_modes = set()
output = []
for path in args.csv:
    sinks = read_sinks(path)
    mode = sinks[0]["mode"]
    if mode in seen_modes:
        fail(f"mode {mode} is given twice")
    seen_modes.add(mode)
    delay_cells = read_delays(os.path.splitext(path)[0] + "_delay_cells.csv", mode)
    shift_listed = any(cell["kind"] == "shift_delay" for cell in delay_cells) or mode == "shift"

    by_domain = defaultdict(list)
    for sink in sinks:
        by_domain[sink["domain"]].append(sink)
    shown = sorted((domain for domain in by_domain if len(by_domain[domain]) > SMALL_DOMAIN or domain in ALWAYS_SHOWN),
                   key=lambda domain: (-len(by_domain[domain]), domain))
    if not shown:
        fail(f"{path}: no domain has more than {SMALL_DOMAIN} sinks")
    left_out = sorted(domain for domain in by_domain if domain not in shown)
    header = (f"mode {mode}, corner {sinks[0]['corner']}: {len(sinks)} sinks in {len(by_domain)} "
              f"domain{'s' if len(by_domain) > 1 else ''}")
    if left_out:
        header += ", left out " + ", ".join(f"{domain} ({len(by_domain[domain])} sinks)" for domain in left_out)
    output.append(header)
    for domain in shown:
        output.extend(domain_record(mode, domain, by_domain[domain], delay_cells, shift_listed))
    stray = sorted(cell["cell"] for cell in delay_cells if not cell["domains"])
    if stray:
        output.append(f"  delay cells ahead of no listed sink: {len(stray)} ({', '.join(stray)})")
    output.append("")

print("\n".join(output).rstrip())
