#!/usr/bin/env python3
"""Table of the worst setup and hold slack of each mode at each corner, from the hand-off timing figures."""

import argparse
import os
import sys


def worst(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            kind, name, check, value = line.rstrip("\n").split("\t")
            if (kind, name) == ("worst", "all"):
                found[check] = float(value)
    if set(found) != {"max", "min"}:
        raise ValueError(f"{path}: no worst setup and hold slack")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    args = parser.parse_args()
    modes, corners = args.modes.split(), args.corners.split()

    try:
        table = {(mode, corner): worst(os.path.join(args.dir, f"timing_{mode}_{corner}.tsv"))
                 for mode in modes for corner in corners}
    except (OSError, ValueError) as error:
        sys.exit(f"handoff_timing_table: FAIL: {error}")

    names = [f"setup {corner.upper()}" for corner in corners] + [f"hold {corner.upper()}" for corner in corners]
    print("Worst slack of each mode at each corner (ps), final layout with qae.spef, project constraints")
    print("")
    print("mode   " + "".join(f"{name:>10}" for name in names))
    for mode in modes:
        values = [table[(mode, corner)]["max"] for corner in corners] + [table[(mode, corner)]["min"] for corner in corners]
        print(f"{mode:<7}" + "".join(f"{value:>+10.1f}" for value in values))
    print("")


if __name__ == "__main__":
    main()
