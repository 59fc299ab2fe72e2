#!/usr/bin/env python3
"""Patched copy of the design for the functional ECO (generated under build/, never committed)."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--dest", required=True)
parser.add_argument("--patch", action="append", default=[])
args = parser.parse_args()

dest = Path(args.dest)
if dest.exists():
    shutil.rmtree(dest)
dest.mkdir(parents=True)

# sources that the patches may touch
for item in ["rtl", "tb", "tests/cases", "constraints", "models"]:
    shutil.copytree(item, dest / item, symlinks=False)
shutil.copy("design.json", dest / "design.json")

for patch in args.patch:
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(dest), "-i",
                             str(Path(patch).resolve())], capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0:
        sys.stderr.write(result.stderr)
        sys.exit(f"eco_copy: {patch} does not apply")
    rejects = list(dest.rglob("*.rej")) + list(dest.rglob("*.orig"))
    if rejects:
        sys.exit(f"eco_copy: {patch} left {rejects[0]}")

# The bench runs from the project's root, so the copy's design.json names its files from there.
design = json.loads((dest / "design.json").read_text())
prefix = dest.as_posix().rstrip("/") + "/"


def moved(path):
    return path if path.startswith(prefix) or path.startswith("/") else prefix + path


for key in ["files", "inc"]:
    design[key] = [moved(p) for p in design.get(key) or []]
bench = design.get("bench") or {}
for key in ["files", "inc", "data"]:
    if bench.get(key):
        bench[key] = [moved(p) for p in bench[key]]
(dest / "design.json").write_text(json.dumps(design, indent=2) + "\n")

# file list of the synthesis script, read from the copy's own folder
print(f"eco_copy: {dest} from {len(args.patch)} patches")
