#!/usr/bin/env python3
"""Gap between the flow's hold slack and sign-off's at FF, at the endpoints that sign-off reads narrow."""

import argparse
import csv
import statistics
import sys


def signoff_hold(path):
    slacks = {}
    with open(path) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if len(row) >= 6 and row[0] == "slack" and row[1] == "min" and row[2] == "hold":
                slack_ps = float(row[4]) * 1000
                endpoint = row[5]
                slacks[endpoint] = min(slack_ps, slacks.get(endpoint, slack_ps))
    if not slacks:
        sys.exit(f"hold_gap: {path} holds no hold slack rows")
    return slacks


def kind(endpoint):
    if "/" not in endpoint:
        return "ports"
    instance, pin = endpoint.rsplit("/", 1)
    if "u_macro" in instance:
        return "SRAM data inputs"
    if pin == "SI":
        return "scan inputs"
    return "others"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sta.tsv of sign-off's FF run of one mode")
    parser.add_argument("--flow", help="hold_gap.tsv of the same endpoints timed the flow's way")
    parser.add_argument("--limit", type=float, default=15.0, help="endpoints that sign-off reads under this (ps)")
    parser.add_argument("--endpoints", help="write the narrow endpoints here and stop")
    args = parser.parse_args()

    signoff = signoff_hold(args.signoff)
    narrow = sorted(name for name, slack in signoff.items() if slack < args.limit)
    if args.endpoints:
        with open(args.endpoints, "w") as handle:
            handle.write("".join(name + "\n" for name in narrow))
        print(f"hold_gap: {len(narrow)} endpoints under {args.limit} ps at sign-off")
        return
    if not args.flow:
        sys.exit("hold_gap: --flow or --endpoints is needed")

    flow = {}
    with open(args.flow) as handle:
        for line in handle:
            name, slack = line.rstrip("\n").split("\t")
            flow[name] = float(slack)
    missing = [name for name in narrow if name not in flow]
    if missing:
        sys.exit(f"hold_gap: {len(missing)} endpoints lack the flow's slack, first {missing[:3]}")

    groups = {}
    for name in narrow:
        groups.setdefault(kind(name), []).append(flow[name] - signoff[name])
    print(f"{'endpoints':<18} {'count':>5} {'mean':>7} {'lowest':>8} {'highest':>8}  (flow above sign-off, ps)")
    for group in sorted(groups):
        gaps = groups[group]
        print(f"{group:<18} {len(gaps):>5} {statistics.mean(gaps):>+7.1f} {min(gaps):>+8.1f} {max(gaps):>+8.1f}")


if __name__ == "__main__":
    main()
