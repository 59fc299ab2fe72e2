#!/usr/bin/env python3
"""Worst setup paths of one clock from scripts/path_units.tcl, by start and end unit."""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--group", default="clk_q")
parser.add_argument("--paths", type=int, default=100)
parser.add_argument("--csv")
args = parser.parse_args()

# units by instance path, most specific first
units = [
    (r"u_core\.u_ticket\.u_ram", "ticket SRAM"), (r"u_core\.u_ticket\.", "ticket"),
    (r"u_core\.u_slot_pipe\.u_ram_seq", "sequence SRAM"), (r"u_core\.u_slot_pipe\.u_ram_bank|u_core\.u_slot_pipe\.g_bank",
                                                           "bank SRAM"),
    (r"u_core\.u_slot_pipe\.s(\d)_", "slot_pipe S{0}"), (r"u_core\.u_slot_pipe\.", "slot_pipe"),
    (r"u_core\.u_own\.u_ram|u_core\.u_own\.g_tag", "tag SRAM"), (r"u_core\.u_own\.", "own"),
    (r"u_core\.u_cmd_buf\.", "cmd_buf"), (r"u_core\.u_waiter\.u_ram", "waiter SRAM"), (r"u_core\.u_waiter\.", "waiter"),
    (r"u_core\.", "core"), (r"u_mesh_if\..*u_fifo\.u_ram", "DAT FIFO SRAM"), (r"u_mesh_if\.", "mesh_if"),
    (r"u_regs\.", "regs"), (r"u_clk_sel\.", "clk_sel"), (r"u_rst_", "reset sync"),
]


def unit_of(name):
    for pattern, unit in units:
        match = re.match(pattern, name)
        if match:
            return unit.format(*match.groups())
    return "port" if "." not in name else "other"


point = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
paths = []
block = None
for line in open(args.report):
    if line.startswith("Startpoint:"):
        block = {"start": line.split()[1], "lines": []}
    elif block is None:
        continue
    elif line.startswith("Endpoint:"):
        block["end"] = line.split()[1]
    elif line.startswith("Path Group:"):
        block["group"] = line.split()[2]
    elif "slack (" in line:
        block["slack"] = float(line.split()[0])
        paths.append(block)
        block = None
    else:
        block["lines"].append(line.rstrip("\n"))
if block is not None:
    sys.exit("path_units: the report ends inside a path")

rows = []
for path in (p for p in paths if p.get("group") == args.group):
    # The launch half runs to the data arrival line, the capture half after it.
    lines = path["lines"]
    split = next(i for i, line in enumerate(lines) if "data arrival time" in line)
    launch, capture = lines[:split], lines[split + 1:]
    pins = [point.match(line) for line in launch]
    pins = [m for m in pins if m]
    start_pin = next((i for i, m in enumerate(pins) if m.group(4).startswith(path["start"] + "/")), None)
    if start_pin is None:
        sys.exit(f"path_units: no clock pin of {path['start']} in its path")
    launch_clock = float(pins[start_pin].group(2))
    clock_to_output = float(pins[start_pin + 1].group(1))
    cell = wire = 0.0
    for m in pins[start_pin + 2:]:
        delay = float(m.group(1))
        # a delay onto an input pin is the wire's, onto an output pin the cell's
        if re.search(r"/(Y|QN|Q|CON|SN|GCLK|rd_out\w*|\w*dout\w*)$", m.group(4)) or m.group(4).endswith("(out)"):
            cell += delay
        else:
            wire += delay
    capture_pins = [point.match(line) for line in capture]
    capture_pins = [m for m in capture_pins if m]
    setup = next((float(line.split()[0]) for line in capture if "library setup time" in line), 0.0)
    period_line = next((line for line in capture if "(rise edge)" in line or "(fall edge)" in line), None)
    if period_line is None or not capture_pins:
        sys.exit(f"path_units: no capture clock in the path to {path['end']}")
    period = float(period_line.split()[1])
    crpr = next((float(line.split()[0]) for line in capture if "reconvergence pessimism" in line), 0.0)
    rows.append({
        "slack": path["slack"], "start": path["start"], "end": path["end"],
        "start_unit": unit_of(path["start"]), "end_unit": unit_of(path["end"]),
        "launch_clock": launch_clock, "capture_clock": float(capture_pins[-1].group(2)) - period, "crpr": crpr,
        "clock_to_output": clock_to_output, "cell": cell, "wire": wire, "setup": -setup,
        "sram_start": any(s in unit_of(path["start"]) for s in ("SRAM",)),
        "stages": sum(1 for m in pins[start_pin + 2:] if m.group(4).endswith("/Y")),
    })
rows.sort(key=lambda r: r["slack"])
rows = rows[:args.paths]
if not rows:
    sys.exit(f"path_units: no path of group {args.group}")

print(f"{len(rows)} worst {args.group} paths, slack {rows[0]['slack']:.1f} to {rows[-1]['slack']:.1f} ps")
groups = collections.defaultdict(list)
for row in rows:
    groups[(row["start_unit"], row["end_unit"])].append(row)
header = ("start unit", "end unit", "paths", "worst", "clock-to-Q", "cells", "wire", "stages", "launch clk",
          "capture clk", "CRPR", "setup")
print("{:<16} {:<16} {:>5} {:>7} {:>10} {:>6} {:>5} {:>6} {:>10} {:>11} {:>5} {:>6}".format(*header))
for (start, end), members in sorted(groups.items(), key=lambda item: min(r["slack"] for r in item[1])):
    mean = lambda key: sum(r[key] for r in members) / len(members)
    print("{:<16} {:<16} {:>5} {:>7.1f} {:>10.1f} {:>6.1f} {:>5.1f} {:>6.1f} {:>10.1f} {:>11.1f} {:>5.1f} {:>6.1f}".format(
        start, end, len(members), min(r["slack"] for r in members), mean("clock_to_output"), mean("cell"),
        mean("wire"), mean("stages"), mean("launch_clock"), mean("capture_clock"), mean("crpr"), mean("setup")))
if args.csv:
    import csv
    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(rows)
