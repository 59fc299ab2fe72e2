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


def drop_cells(text, pattern):
    text = re.sub(rf"^\s*- {pattern} .*?;\n", "", text, flags=re.M)
    return re.sub(rf" \( {pattern} \S+ \)", "", text)


def island_removed(text):
    return drop_cells(text, r"spare_own0_(?:\d+|tie)")


# Half of every island goes, which leaves the spares well under their share.
def spares_too_few(text):
    return drop_cells(text, r"spare_\w+?_(?:1[1-9]|2\d)")


def island_renamed(text):
    return text.replace("spare_cmd_buf2_", "spare_cmd_buf7_")


def spare_input_off_tie(text):
    return text.replace(" ( spare_grid3_7 B )", "", 1)


def spare_output_driven(text):
    return text.replace(" ( spare_grid3_7 B )", " ( spare_grid3_7 B ) ( spare_grid3_2 Y )", 1)


def spare_flop_unclocked(text):
    return text.replace(" ( spare_grid3_0 CLK )", "", 1)


def island_spread(text):
    return re.sub(r"(- spare_grid3_21 \S+ \+ PLACED \( )(\d+) (\d+)",
                  lambda m: f"{m.group(1)}{int(m.group(2)) - 30000} {m.group(3)}", text, count=1)


def plain_flop_stray(text):
    return re.sub(r"(- u_core\.u_cmd_buf\S+ )SDFHx1_ASAP7_75t_R ", r"\1DFFHQNx1_ASAP7_75t_R ", text, count=1)


# Every second logic cell of the west region is moved onto the rows of the east column, spread
# along them, which overfills the column.
def region_overfilled(text):
    column_x = min(int(x) for x in re.findall(r"- \S+ (?:fakeram_256x128|fakeregfile_64x64) \+ \w+ \( (\S+) \S+ \)", text))
    rows = [(int(x), int(y), int(sites) * int(step))
            for x, y, sites, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, flags=re.M)
            if int(x) >= column_x]
    count = [0]

    def move(match):
        name, master, x = match.group(1), match.group(2), int(match.group(3))
        if x >= column_x or name.startswith("spare_"):
            return match.group(0)
        count[0] += 1
        if count[0] % 2:
            return match.group(0)
        row_x, row_y, length = rows[count[0] // 2 % len(rows)]
        offset = (count[0] // 2 // len(rows) * 540) % max(1, length - 2000)
        return f"- {name} {master} + PLACED ( {row_x + offset} {row_y} ) N ;"

    return re.sub(r"- (\S+) ((?!TAPCELL|FILLER|fake)\S+) \+ PLACED \( (\d+) (\d+) \) \S+ ;", move, text)


FAULTS = {
    "macro_turned": turn_macro,
    "pin_east": pin_on_east_edge,
    "pin_m8": pin_above_m7,
    "chain_broken": broken_chain,
    "cell_in_halo": cell_in_halo,
    "outline_shrunk": outline_shrunk,
    "outline_1_0": outline_of_release_1_0,
    "island_removed": island_removed,
    "spares_too_few": spares_too_few,
    "island_renamed": island_renamed,
    "spare_input_off_tie": spare_input_off_tie,
    "spare_output_driven": spare_output_driven,
    "spare_flop_unclocked": spare_flop_unclocked,
    "island_spread": island_spread,
    "plain_flop_stray": plain_flop_stray,
    "region_overfilled": region_overfilled,
}

# The faults of the spare cells and the regions must fail their own rule, since the good layout
# may already fail a region.
EXPECTED = {
    "island_removed": r"island own0 holds",
    "spares_too_few": r"spare cells in all",
    "island_renamed": r"outside the \d+ planned islands",
    "spare_input_off_tie": r"every spare input is on the tie",
    "spare_output_driven": r"every spare output is open",
    "spare_flop_unclocked": r"every spare flop is clocked",
    "island_spread": r"every island lies within",
    "plain_flop_stray": r"every plain flop lies in a block",
    "region_overfilled": r"east column at .* over the core",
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
    if name in EXPECTED:
        new = [line for line in new if re.search(EXPECTED[name], line)]
    if code == 0 or not new:
        missed.append(name)
    print(f"{name}: {'rejected' if new and code else 'MISSED'}, {new[0] if new else 'no new failure'}")
print(f"{len(FAULTS) - len(missed)} passed, {len(missed)} failed")
sys.exit(1 if missed else 0)
