#!/usr/bin/env python3
"""Cell count of a netlist or placed DEF by kind, registers by unit, and the SRAM macros against the plan."""

import argparse
import sys

from netlist_cells import MACROS, NetlistError, classify, read_instances

SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG")
BUFFERS = ("BUF", "INV", "HB")
PLANNED_INSTANCES = 50000


def unit_of(instance):
    name = instance.lstrip("\\")
    return name.split(".")[0] if "." in name else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report")
    parser.add_argument("design")
    args = parser.parse_args()

    try:
        instances = read_instances(args.design)
        kinds = {"registers": 0, "buffers": 0, "logic": 0, "physical": 0}
        macros = {name: 0 for name in MACROS}
        units = {}
        for instance, cell in instances:
            kind, _ = classify(cell)
            if kind == "macro":
                macros[cell] += 1
            elif kind == "physical":
                kinds["physical"] += 1
                continue
            elif cell.startswith(SEQUENTIAL):
                kinds["registers"] += 1
                units[unit_of(instance)] = units.get(unit_of(instance), 0) + 1
            elif cell.startswith(BUFFERS):
                kinds["buffers"] += 1
            else:
                kinds["logic"] += 1
    except (OSError, NetlistError) as error:
        sys.exit(f"cell_count: FAIL: {error}")

    instances_total = sum(kinds.values()) - kinds["physical"] + sum(macros.values())
    lines = [f"{args.design}", "", "| kind | cells |", "|---|---|"]
    lines += [f"| {name} | {count} |" for name, count in kinds.items()]
    lines += [f"| macros | {sum(macros.values())} |", f"| instances (without taps and fill) | {instances_total} |"]
    lines += [f"| planned instances | about {PLANNED_INSTANCES} |"]
    # Gates of a flat netlist have made-up names, so only registers tell their unit.
    lines += ["", "| unit | registers |", "|---|---|"]
    lines += [f"| {name} | {count} |" for name, count in sorted(units.items(), key=lambda item: -item[1])]
    lines += ["", "| macro | placed | planned |", "|---|---|---|"]
    lines += [f"| {name} | {macros[name]} | {MACROS[name]} |" for name in MACROS]

    problems = [f"{name}: {macros[name]} instead of {MACROS[name]}" for name in MACROS if macros[name] != MACROS[name]]
    verdict = "FAIL" if problems else "PASS"
    lines += ["", f"cell_count: {verdict}: {instances_total} instances" + "".join(f"; {p}" for p in problems)]
    report = "\n".join(lines) + "\n"
    if args.report:
        open(args.report, "w").write(report)
    print(report, end="")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
