#!/usr/bin/env python3
"""Compares the timing of a hand-off SDC on the hand-off netlist with that of the project's constraints."""

import argparse
import re
import sys

NAMES = {"max": "setup", "min": "hold"}


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path} line {number}: not kind, name, check, slack: {line.strip()}")
            kind, name, check, value = fields
            if check not in NAMES:
                raise ValueError(f"{path} line {number}: unknown check {check}")
            figures[(kind, name, check)] = float(value)
    for check in NAMES:
        if ("worst", "all", check) not in figures:
            raise ValueError(f"{path}: no worst {NAMES[check]} slack")
    return figures


def constraint_messages(path):
    """Warnings and errors raised while the constraints were read, and any unmatched object in the whole log."""
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    marks = [index for index, line in enumerate(lines) if line.startswith("handoff: constraints ")]
    if [lines[index] for index in marks] != ["handoff: constraints begin", "handoff: constraints end"]:
        raise ValueError(f"{path}: the constraints were not read to the end")
    begin, end = marks
    found = [line for line in lines[begin + 1:end] if re.search(r"warning|error", line, re.I)]
    found += [line for line in lines[:begin] + lines[end:] if "not found" in line]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True, help="mode and corner")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--log", required=True, help="log of the hand-off session")
    parser.add_argument("reference", help="figures of the project's constraints")
    parser.add_argument("handoff", help="figures of the hand-off SDC")
    args = parser.parse_args()

    try:
        reference = read_figures(args.reference)
        handoff = read_figures(args.handoff)
        messages = constraint_messages(args.log)
    except (OSError, ValueError) as error:
        print(f"FAIL {args.label}: {error}")
        sys.exit(1)

    problems = [f"message: {line.strip()}" for line in messages]
    for key in sorted(set(reference) - set(handoff)):
        problems.append(f"only the project's constraints time {' '.join(key)}")
    for key in sorted(set(handoff) - set(reference)):
        problems.append(f"only the hand-off SDC times {' '.join(key)}")
    largest, largest_key = 0.0, None
    for key in sorted(set(reference) & set(handoff)):
        difference = handoff[key] - reference[key]
        if abs(difference) > abs(largest):
            largest, largest_key = difference, key
        if abs(difference) > args.tolerance:
            problems.append(f"{' '.join(key)}: {handoff[key]:.2f} against {reference[key]:.2f} ps")

    worst = ", ".join(f"{NAMES[check]} {handoff[('worst', 'all', check)]:.2f} "
                      f"({reference[('worst', 'all', check)]:.2f})" for check in NAMES)
    where = f" at {' '.join(largest_key)}" if largest_key else ""
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict} {args.label}: {worst}; {len(reference)} figures, largest difference "
          f"{largest:+.2f} ps{where}, limit {args.tolerance:g} ps")
    for problem in problems:
        print(f"  {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
