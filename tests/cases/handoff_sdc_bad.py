#!/usr/bin/env python3
"""Copy of a hand-off SDC with one seeded fault, for the hand-off SDC check."""

import argparse
import re
import sys

# The misspelt pin leaves the selector's idle OR input free, which the timer only warns about.
# The lost line drops the hold uncertainty of clk_q, which moves the worst hold slack by 10 ps.
FAULTS = {
    "misspelt_pin": (r"^(set_case_analysis 0 \[get_pins \{u_clk_sel\.)u_or(/[AB]\}\])$", r"\1u_orr\2"),
    "lost_hold_uncertainty": (r"^set_clock_uncertainty -hold \S+ clk_q$", None),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=sorted(FAULTS), required=True)
    arguments = parser.parse_args()
    pattern, replacement = FAULTS[arguments.fault]

    with open(arguments.sdc) as handle:
        lines = handle.read().splitlines()
    hits = [index for index, line in enumerate(lines) if re.match(pattern, line)]
    if len(hits) != 1:
        sys.exit(f"handoff_sdc_bad: {len(hits)} lines match the {arguments.fault} fault in {arguments.sdc}, not one")
    index = hits[0]
    if replacement is None:
        print(f"handoff_sdc_bad: {arguments.fault}: removed '{lines[index]}'")
        del lines[index]
    else:
        changed = re.sub(pattern, replacement, lines[index])
        print(f"handoff_sdc_bad: {arguments.fault}: '{lines[index]}' becomes '{changed}'")
        lines[index] = changed

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
