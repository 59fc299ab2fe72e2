#!/usr/bin/env python3
"""Placed layouts of level qae with one seeded floorplan or scan fault each, judged by the floorplan check."""

import json
import os
import re
import subprocess
import sys


def turn_macro(text):
    return re.sub(r"(- \S+ fake\S* \+ (?:FIXED|FIRM|PLACED) \( \S+ \S+ \) )\S+ ;", r"\1E ;", text, count=1)


def pin_on_east_edge(text):
    die_x, die_y = re.search(r"DIEAREA \( \S+ \S+ \) \( (\S+) (\S+) \)", text).groups()
    return re.sub(r"(- cmd_valid \+ NET .*?\+ FIXED \( )\S+ \S+ \)", rf"\g<1>{die_x} {int(die_y) // 2} )", text,
                  count=1, flags=re.S)


def pin_above_m7(text):
    return re.sub(r"(- cpl_valid \+ NET .*?\+ LAYER )M[57]", r"\1M8", text, count=1, flags=re.S)


def broken_chain(text):
    return re.sub(r" \( \S+ SI \)", "", text, count=1)


def cell_in_halo(text):
    macro = re.search(r"- \S+ fakeregfile_64x64 \+ (?:FIXED|FIRM|PLACED) \( (\S+) (\S+) \)", text)
    x, y = int(macro.group(1)), int(macro.group(2))
    return re.sub(r"(- \S+ (?:AND|NAND|NOR|OR|INV|BUF)\S* \+ PLACED \( )\S+ \S+( \) \S+ ;)",
                  rf"\g<1>{x - 540} {y + 2700}\2", text, count=1)


def outline_shrunk(text):
    return re.sub(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                  lambda m: f"DIEAREA ( {m.group(1)} {m.group(2)} ) ( {int(m.group(3)) - 4320} {int(m.group(4)) - 4320} )",
                  text, count=1)


# Release 1.0's frozen outline, which the clock-gated netlist fills to under half
OLD_DIE_UM = (186.948, 187.380)
OLD_CORE_MARGIN_UM = 2.16


def outline_of_release_1_0(text, outline):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    bad = re.sub(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                 f"DIEAREA ( 0 0 ) ( {round(OLD_DIE_UM[0] * units)} {round(OLD_DIE_UM[1] * units)} )", text, count=1)
    core = outline["core_um"]
    free = (core[2] - core[0]) * (core[3] - core[1]) - outline["macro_area_um2"]
    old_core = [OLD_CORE_MARGIN_UM, OLD_CORE_MARGIN_UM, OLD_DIE_UM[0] - OLD_CORE_MARGIN_UM, OLD_DIE_UM[1] - OLD_CORE_MARGIN_UM]
    old_free = (old_core[2] - old_core[0]) * (old_core[3] - old_core[1]) - outline["macro_area_um2"]
    old = dict(outline, die_um=[0.0, 0.0, *OLD_DIE_UM], core_um=old_core,
               utilization_planned=round(outline["utilization_planned"] * free / old_free, 4))
    return bad, old


FAULTS = {
    "macro_turned": turn_macro,
    "pin_east": pin_on_east_edge,
    "pin_m8": pin_above_m7,
    "chain_broken": broken_chain,
    "cell_in_halo": cell_in_halo,
    "outline_shrunk": outline_shrunk,
    "outline_1_0": outline_of_release_1_0,
}



def failures(def_file, check_args):
    result = subprocess.run([sys.executable, "flow/check_floorplan.py", "--def", def_file] + check_args,
                            capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if not lines or not re.match(r"\d+ passed, \d+ failed$", lines[-1]):
        sys.exit(f"make_bad: the check did not finish on {def_file}\n{result.stderr}")
    return result.returncode, {line for line in lines if line.startswith("FAIL")}


# Every fault must add a failure that the good layout does not have. A fault of the outline also
# gives the outline record that goes with it.
good, out_dir, check_args = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(good).read()
outline_at = check_args.index("--outline") + 1
outline = json.load(open(check_args[outline_at]))
os.makedirs(out_dir, exist_ok=True)
_, known = failures(good, check_args)
missed = []
for name, fault in FAULTS.items():
    args = list(check_args)
    if fault is outline_of_release_1_0:
        bad, bad_outline = fault(text, outline)
        args[outline_at] = os.path.join(out_dir, f"{name}.json")
        with open(args[outline_at], "w") as handle:
            json.dump(bad_outline, handle, indent=2)
    else:
        bad = fault(text)
    if bad == text:
        sys.exit(f"make_bad: fault {name} changed nothing")
    path = os.path.join(out_dir, f"{name}.def")
    with open(path, "w") as handle:
        handle.write(bad)
    code, found = failures(path, args)
    new = sorted(found - known)
    if code == 0 or not new:
        missed.append(name)
    print(f"{name}: {'rejected' if new and code else 'MISSED'}, {new[0] if new else 'no new failure'}")
print(f"{len(FAULTS) - len(missed)} passed, {len(missed)} failed")
sys.exit(1 if missed else 0)
