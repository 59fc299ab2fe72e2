#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or placed DEF."""

import argparse
import sys

from netlist_cells import NetlistError, classify, read_instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--max-pct", type=float, required=True)
    parser.add_argument("design")
    args = parser.parse_args()

    try:
        counts = {}
        for _, cell in read_instances(args.design):
            kind, flavour = classify(cell)
            if kind == "standard":
                counts[flavour] = counts.get(flavour, 0) + 1
    except (OSError, NetlistError) as error:
        sys.exit(f"slvt_share: FAIL: {error}")

    total = sum(counts.values())
    if total == 0:
        sys.exit(f"slvt_share: FAIL: no standard cells in {args.design}")
    share = 100.0 * counts.get("SL", 0) / total
    flavours = ", ".join(f"{name} {counts[name]}" for name in sorted(counts))
    verdict = "PASS" if share <= args.max_pct else "FAIL"
    print(f"slvt_share: {verdict}: {share:.1f}% SLVT of {total} standard cells ({flavours}), limit {args.max_pct:g}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
