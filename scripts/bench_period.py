#!/usr/bin/env python3
"""Copy of design.json whose bench runs clk_pa at another period (generated under build/)."""
import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.loads(Path(args.design).read_text())
runs = design["bench"]["plusargs"]
period = re.compile(r"\+period_ns=[0-9.]+")

# Every run must name its period, so that none keeps the bench's own default by mistake.
missing = [run for run in runs if len(period.findall(run)) != 1]
if missing:
    sys.exit(f"bench_period: runs without exactly one +period_ns: {missing}")
design["bench"]["plusargs"] = [period.sub(f"+period_ns={args.period_ns:g}", run) for run in runs]
for clock in design["clocks"]:
    if clock["port"] == "clk_pa":
        clock["period_ns"] = args.period_ns
        clock["target_ns"] = args.period_ns

out = Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(json.dumps(design, indent=2) + "\n")
print(f"bench_period: {len(runs)} runs at {args.period_ns:g} ns in {out}")
