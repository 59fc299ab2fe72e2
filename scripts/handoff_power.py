#!/usr/bin/env python3
"""Feed points, SRAM powers and reports of the hand-off power and IR analysis of qae."""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")
# Each feed point becomes a square source of this side on the M9 strap under it.
SOURCE_UM = 2.0
SOURCE_LAYER = "M9"
# Percentages are given of the slow corner's supply, the lowest the block runs at, and of the
# typical supply that the power is computed at.
SLOW_SUPPLY_V = 0.63
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")
MODES = {
    "perf": "clk_q from clk_pa at 900 MHz, the bench's workload (test=workload, seed 1)",
    "eff": "clk_q from clk_pb at 400 MHz, the same workload with clk_sel held at 1 from power-on",
    "shift": "scan shift of all eight chains at 100 MHz with random data, functional clocks held low",
}


class Fault(Exception):
    pass


def load_toml(path):
    try:
        with open(path, "rb") as file:
            return tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Fault(f"{path}: {error}")


# feed points and SRAM powers
def write_feed(args):
    sources = load_toml(args.power).get("power", {}).get("sources", {})
    macro_mw = load_toml(args.limits).get("power", {}).get("macro_mw", {})
    if not macro_mw:
        raise Fault(f"{args.limits}: no [power] macro_mw")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for rail in RAILS:
        points = sources.get(rail)
        if not points:
            raise Fault(f"{args.power}: no sources.{rail}")
        if args.keep:
            points = points[:args.keep]
        lines = []
        for point in points:
            if len(point) != 3 or point[0] != SOURCE_LAYER:
                raise Fault(f"{args.power}: {rail} point {point} is not on {SOURCE_LAYER}")
            volts = args.supply if rail == "VDD" else 0.0
            lines.append(f"{point[1]}, {point[2]}, {SOURCE_UM}, {volts}")
        (out / f"{rail}.vsrc").write_text("\n".join(lines) + "\n")
    (out / "macro_mw.txt").write_text("".join(f"{name} {value}\n" for name, value in macro_mw.items()))


# results of one mode
def read_figures(path):
    figures = {"clock": {}, "macro": [], "layer": {}, "reference_layer": {}}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Fault(str(error))
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        key, values = words[0], words[1:]
        try:
            if key == "mode":
                figures["mode"] = values[0]
            elif key == "supply_v":
                figures["supply_v"] = float(values[0])
            elif key == "pins":
                figures["pins"] = (int(values[0]), int(values[1]))
            elif key == "clock":
                figures["clock"][values[0]] = float(values[1])
            elif key == "registers":
                figures["registers"] = (int(values[0]), float(values[1]), float(values[2]))
            elif key == "macro":
                figures["macro"].append((values[0], values[1], *map(float, values[2:6])))
            elif key in ("layer", "reference_layer"):
                figures[key][values[0]] = float(values[1])
            else:
                raise ValueError(f"unknown key {key}")
        except (IndexError, ValueError) as error:
            raise Fault(f"{path}:{number}: cannot read '{line}' ({error})")
    for key in ("mode", "supply_v", "pins", "registers"):
        if key not in figures:
            raise Fault(f"{path}: no {key}")
    if not figures["macro"] or len(figures["layer"]) != 9:
        raise Fault(f"{path}: macros or layers missing")
    return figures


def read_groups(path):
    try:
        data = json.loads(Path(path).read_text())
        return {group: {kind: float(data[group][kind]) for kind in ("internal", "switching", "leakage", "total")}
                for group in (*GROUPS, "Total")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Fault(f"{path}: {error}")


def read_saif_span(path):
    head = ""
    try:
        with open(path) as file:
            for _ in range(20):
                head += file.readline()
    except OSError as error:
        raise Fault(str(error))
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)", head)
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    if not scale or not duration:
        raise Fault(f"{path}: no TIMESCALE or DURATION")
    unit_ns = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[scale.group(2)]
    return int(duration.group(1)) * int(scale.group(1)) * unit_ns


def read_rail(stem, rail, supply):
    text_path = Path(f"{stem}.{rail}.ir")
    try:
        text = text_path.read_text()
    except OSError as error:
        raise Fault(str(error))
    found = {}
    for label, key in (("Total power", "power_w"), ("Supply voltage", "supply_v"),
                       ("Worstcase IR drop", "worst_v"), ("Average IR drop", "average_v")):
        match = re.search(rf"^{label}\s*:\s*(\S+)\s+(W|V)\s*$", text, flags=re.M)
        if not match:
            raise Fault(f"{text_path}: no '{label}' line")
        found[key] = float(match.group(1))

    # the worst pin, from the solver's voltage of every pin on the rail
    csv_path = Path(f"{stem}.{rail}.voltage.csv")
    worst = None
    count = 0
    try:
        with open(csv_path, newline="") as file:
            for row in csv.DictReader(file):
                drop = supply - float(row["Voltage"]) if rail == "VDD" else float(row["Voltage"])
                count += 1
                if worst is None or drop > worst[0]:
                    worst = (drop, row["Instance"].replace("\\", ""), float(row["X location"]),
                             float(row["Y location"]))
    except (OSError, KeyError, ValueError) as error:
        raise Fault(f"{csv_path}: {error}")
    if not count:
        raise Fault(f"{csv_path}: no pins")
    # The report rounds to three places, so the two agree to 1% or 0.1 mV.
    if abs(worst[0] - found["worst_v"]) > max(0.01 * found["worst_v"], 1e-4):
        raise Fault(f"{csv_path}: worst drop {worst[0]:.5f} V, the solver reported {found['worst_v']:.5f} V")
    found.update(worst_v=worst[0], where=worst[1], x=worst[2], y=worst[3], pins=count)
    return found


def breakdown(groups, macros):
    dynamic = {group: groups[group]["internal"] + groups[group]["switching"] for group in GROUPS}
    spec_w = sum(macro[5] for macro in macros)
    liberty_macro_w = sum(macro[2] + macro[3] + macro[4] for macro in macros)
    if abs(liberty_macro_w - groups["Macro"]["total"]) > max(0.01 * groups["Macro"]["total"], 1e-6):
        raise Fault(f"SRAM instances add up to {liberty_macro_w} W, the Macro group to {groups['Macro']['total']} W")
    rows = {
        "clock network": dynamic["Clock"],
        "registers": dynamic["Sequential"],
        "combinational logic": dynamic["Combinational"] + dynamic["Pad"],
        # The specified power replaces the views' internal and leakage power, and the switching of
        # the SRAM outputs' nets stays with them.
        "SRAM macros": spec_w + groups["Macro"]["switching"],
        "leakage": sum(groups[group]["leakage"] for group in GROUPS if group != "Macro"),
    }
    rows["total"] = sum(rows.values())
    return rows, spec_w, liberty_macro_w


def mw(watts):
    return f"{watts * 1e3:8.2f}"


def analyse_mode(mode, work, saif_dir, limit_pct):
    figures = read_figures(work / f"{mode}.figures")
    if figures["mode"] != mode:
        raise Fault(f"{work / mode}.figures is of mode {figures['mode']}")
    groups = read_groups(work / f"{mode}.power.json")
    clock_only = read_groups(work / f"{mode}.clock_only.json")["Sequential"]
    span_ns = read_saif_span(saif_dir / f"{mode}.saif")
    rows, spec_w, liberty_macro_w = breakdown(groups, figures["macro"])
    supply = figures["supply_v"]
    rails = {}
    for accounting in ("handoff", "reference") if mode == "perf" else ("handoff",):
        for rail in RAILS:
            rails[accounting, rail] = read_rail(work / f"{mode}.{accounting}", rail, supply)
    solver_w = rails["handoff", "VDD"]["power_w"]
    # The solver counts each SRAM at its specified power alone, without the switching of its outputs.
    expected_w = rows["total"] - groups["Macro"]["switching"]
    if abs(solver_w - expected_w) > 0.01 * expected_w:
        raise Fault(f"{mode}: the solver took {solver_w * 1e3:.2f} mW, the breakdown has {expected_w * 1e3:.2f} mW")
    failures = []
    for rail in RAILS:
        pct = 100 * rails["handoff", rail]["worst_v"] / SLOW_SUPPLY_V
        if pct > limit_pct:
            failures.append(f"{mode} {rail}: {pct:.2f}% of {SLOW_SUPPLY_V} V, over {limit_pct}%")
    return dict(mode=mode, figures=figures, groups=groups, span_ns=span_ns, rows=rows, spec_w=spec_w,
                liberty_macro_w=liberty_macro_w, rails=rails, failures=failures, solver_w=solver_w,
                registers_clock_only_w=clock_only["internal"] + clock_only["switching"])


# reports
def power_report(result):
    figures, groups, rows = result["figures"], result["groups"], result["rows"]
    total_pins, annotated = figures["pins"]
    clocks = ", ".join(f"{port} {density / 2e6:.0f} MHz" if density else f"{port} held"
                       for port, density in figures["clock"].items())
    registers, clock_density, data_density = figures["registers"]
    per_edge = data_density / (clock_density / 2) if clock_density else 0.0
    lines = [
        f"Power of qae, mode {result['mode']}",
        f"Run: {MODES[result['mode']]}",
        f"Activity: simulation of the final netlist, 0 to {result['span_ns']:.1f} ns, zero delay (no glitches),",
        f"  {annotated} of {total_pins} pins annotated ({100 * annotated / total_pins:.1f}%)",
        f"Clock ports: {clocks}",
        f"Corner: TT, {figures['supply_v']:.2f} V, 25 C, with the routed block's extracted parasitics",
        "SRAM macros: the specification's power of each instance, in place of the Liberty views' power",
        "",
        "part                    internal  switching   leakage     total (mW)",
    ]
    parts = {"clock network": "Clock", "registers": "Sequential", "combinational logic": "Combinational"}
    for name, group in parts.items():
        internal = groups[group]["internal"] + (groups["Pad"]["internal"] if group == "Combinational" else 0)
        switching = groups[group]["switching"] + (groups["Pad"]["switching"] if group == "Combinational" else 0)
        lines.append(f"{name:22s}{mw(internal)}  {mw(switching)}  {'':8s}  {mw(rows[name])}")
    lines.append(f"{'SRAM macros':22s}{mw(result['spec_w'])}  {mw(groups['Macro']['switching'])}  {'':8s}  "
                 f"{mw(rows['SRAM macros'])}")
    lines.append(f"{'leakage (cells)':22s}{'':8s}  {'':8s}  {mw(rows['leakage'])}  {mw(rows['leakage'])}")
    lines.append(f"{'total':22s}{'':8s}  {'':8s}  {'':8s}  {mw(rows['total'])}")
    lines += [
        "",
        f"Registers: {registers} flops, {per_edge:.4f} output transitions per clock cycle on average.",
        f"With every data pin still, they would draw {mw(result['registers_clock_only_w']).strip()} of their "
        f"{mw(rows['registers']).strip()} mW from the clock alone.",
        "",
        "Accounting as sign-off counts it (Liberty power of every instance, SRAM views included, plus the",
        "specification's SRAM power on top):",
        f"  cells, Liberty             {mw(groups['Total']['total'] - result['liberty_macro_w'])} mW",
        f"  SRAM views, Liberty        {mw(result['liberty_macro_w'])} mW  (internal {groups['Macro']['internal'] * 1e3:.2f}, "
        f"leakage {groups['Macro']['leakage'] * 1e3:.2f})",
        f"  SRAM, specification        {mw(result['spec_w'])} mW",
        f"  total                      {mw(groups['Total']['total'] + result['spec_w'])} mW",
        "",
        "SRAM instances (mW)                                   Liberty  specification",
    ]
    for name, master, internal, switching, leakage, spec in sorted(result["figures"]["macro"]):
        lines.append(f"  {name:50s}{mw(internal + switching + leakage)}  {mw(spec)}  {master}")
    return "\n".join(lines) + "\n"


def ir_report(result, limit_pct):
    figures, rails = result["figures"], result["rails"]
    layers = " ".join(f"{layer} {ohms:.3f}" for layer, ohms in figures["layer"].items())
    lines = [
        f"Static IR drop of qae, mode {result['mode']}",
        f"Run: {MODES[result['mode']]}",
        f"Power: {result['solver_w'] * 1e3:.1f} mW at TT (the power report's total without the SRAM outputs' "
        "nets),",
        f"  rails solved at {figures['supply_v']:.2f} V, SRAMs at the specification's power",
        f"Feed: {SOURCE_UM:g} um square sources at the points of signoff/qae.power.toml on the {SOURCE_LAYER} straps",
        f"Sheet resistance (ohm per square): {layers}",
        f"Limit: {limit_pct:g}% of {SLOW_SUPPLY_V} V ({limit_pct * SLOW_SUPPLY_V * 10:.1f} mV) on each rail",
        "",
        "rail  worst mV  % of 0.63 V  % of 0.70 V  mean mV  worst at",
    ]
    for rail in RAILS:
        found = rails["handoff", rail]
        lines.append(f"{rail:4s}  {found['worst_v'] * 1e3:8.2f}  {100 * found['worst_v'] / SLOW_SUPPLY_V:11.2f}  "
                     f"{100 * found['worst_v'] / figures['supply_v']:11.2f}  {found['average_v'] * 1e3:7.2f}  "
                     f"{found['where']} ({found['x']:.3f}, {found['y']:.3f})")
    if ("reference", "VDD") in rails:
        m8 = figures["reference_layer"].get("M8", 0.0)
        lines += [
            "",
            f"Reference with sign-off's accounting ({(result['groups']['Total']['total'] + result['spec_w']) * 1e3:.1f} mW: "
            "Liberty power of the SRAM views plus the",
            f"specified SRAM power; M8 and M9 at {m8:.3f} ohm per square, as M7):",
        ]
        for rail in RAILS:
            found = rails["reference", rail]
            lines.append(f"{rail:4s}  {found['worst_v'] * 1e3:8.2f}  {100 * found['worst_v'] / SLOW_SUPPLY_V:11.2f}  "
                         f"{100 * found['worst_v'] / figures['supply_v']:11.2f}  {found['average_v'] * 1e3:7.2f}  "
                         f"{found['where']} ({found['x']:.3f}, {found['y']:.3f})")
    lines.append("")
    lines.append("FAIL " + "; ".join(result["failures"]) if result["failures"] else "PASS both rails within the limit")
    return "\n".join(lines) + "\n"


def read_signoff(path):
    """Figures of the last sign-off run, for comparison only."""
    try:
        report = json.loads(Path(path).read_text())
        power_mw = float(report["figures"]["power_mw"])
        drops = {}
        for item in report["checks"]["ir"]["items"]:
            match = re.match(r"drop/(\w+)$", item["name"])
            text = re.match(r"([\d.]+) % .*?, ([\d.]+) mV at (\S+)", item["text"])
            if match and text:
                drops[match.group(1)] = (float(text.group(1)), float(text.group(2)), text.group(3))
        return power_mw, drops
    except (OSError, ValueError, KeyError, TypeError):
        return None


def summary_report(results, limit_pct, signoff_path):
    lines = [
        "Power and static IR drop of qae by mode (TT, SRAMs at the specification's power)",
        "",
        "mode   total   clock  registers  comb.   SRAM  leakage   VDD mV  VDD %   VSS mV  VSS %   (mW; % of 0.63 V)",
    ]
    for result in results:
        rows, rails = result["rows"], result["rails"]
        vdd, vss = rails["handoff", "VDD"]["worst_v"], rails["handoff", "VSS"]["worst_v"]
        lines.append(f"{result['mode']:5s} {rows['total'] * 1e3:6.1f}  {rows['clock network'] * 1e3:6.2f}  "
                     f"{rows['registers'] * 1e3:9.2f}  {rows['combinational logic'] * 1e3:5.2f}  "
                     f"{rows['SRAM macros'] * 1e3:5.1f}  {rows['leakage'] * 1e3:7.3f}  {vdd * 1e3:7.2f}  "
                     f"{100 * vdd / SLOW_SUPPLY_V:5.2f}  {vss * 1e3:7.2f}  {100 * vss / SLOW_SUPPLY_V:5.2f}")
    perf = next((result for result in results if result["mode"] == "perf"), None)
    signoff = read_signoff(signoff_path) if signoff_path else None
    lines.append("")
    if perf and signoff:
        power_mw, drops = signoff
        groups = perf["groups"]
        lines.append(f"Sign-off ({signoff_path}): {power_mw:.1f} mW; perf here as sign-off counts it: "
                     f"{(groups['Total']['total'] + perf['spec_w']) * 1e3:.1f} mW.")
        for rail in RAILS:
            if rail in drops:
                pct, mv, where = drops[rail]
                reference = perf["rails"]["reference", rail]
                lines.append(f"  {rail}: sign-off {mv:.1f} mV ({pct:.2f}% of 0.70 V) at {where}; reference here "
                             f"{reference['worst_v'] * 1e3:.1f} mV at {reference['where']}")
    elif signoff_path:
        lines.append(f"No sign-off figures read from {signoff_path}; no comparison made.")
    failures = [failure for result in results for failure in result["failures"]]
    lines.append("")
    lines.append(f"Limit {limit_pct:g}% of {SLOW_SUPPLY_V} V on each rail: " +
                 ("FAIL " + "; ".join(failures) if failures else "PASS in every mode"))
    return "\n".join(lines) + "\n", failures


def write_reports(args):
    limits = load_toml(args.limits)
    limit_pct = limits.get("limits", {}).get("ir_drop_pct")
    if limit_pct is None:
        raise Fault(f"{args.limits}: no [limits] ir_drop_pct")
    work, out = Path(args.work), Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    results = []
    for mode in args.modes:
        if mode not in MODES:
            raise Fault(f"no mode {mode}")
        result = analyse_mode(mode, work, Path(args.saif_dir), limit_pct)
        (out / f"power_{mode}.rpt").write_text(power_report(result))
        (out / f"ir_{mode}.rpt").write_text(ir_report(result, limit_pct))
        results.append(result)
    text, failures = summary_report(results, limit_pct, args.signoff)
    (out / "power_summary.rpt").write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    feed = commands.add_parser("feed")
    feed.add_argument("--power", required=True)
    feed.add_argument("--limits", required=True)
    feed.add_argument("--supply", type=float, default=0.7)
    feed.add_argument("--keep", type=int, default=0, help="first N points of each rail only")
    feed.add_argument("--out", required=True)
    report = commands.add_parser("report")
    report.add_argument("--limits", required=True)
    report.add_argument("--work", required=True)
    report.add_argument("--saif-dir", required=True)
    report.add_argument("--signoff")
    report.add_argument("--out", required=True)
    report.add_argument("modes", nargs="+")
    args = parser.parse_args()
    try:
        if args.command == "feed":
            write_feed(args)
            return 0
        return write_reports(args)
    except Fault as error:
        print(f"handoff_power: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
