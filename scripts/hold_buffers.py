#!/usr/bin/env python3
"""Hold buffers of the final layout by what they protect, from the tables of hold_buffers.tcl."""

import argparse
import fnmatch
import math
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

CLASSES = {
    "a": "SRAM macro inputs",
    "b": "scan shift (SI pins)",
    "c": "crossings",
    "d": "functional flop D pins",
}
MODES = ("perf", "shift")
SLACK_BINS = (10.0, 20.0, 30.0, 50.0)


class InputError(Exception):
    pass


def read_rows(path, columns):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) < columns:
            raise InputError(f"{path}:{number}: {len(fields)} fields, at least {columns} expected")
        rows.append(fields)
    if not rows:
        raise InputError(f"{path} is empty")
    return rows


def register_name(pin):
    """Register of a pin or instance: u_a.b[3][2]$_DFFE_PP_/D becomes u_a.b."""
    name = pin.replace("\\", "").split("$")[0].split("/")[0]
    return re.sub(r"(\[\d+\])+$", "", name)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def macro_hold(liberty):
    """Smallest and largest value of the hold tables of a macro's Liberty view, in ps."""
    text = liberty.read_text()
    unit = 1000.0 if re.search(r'time_unit\s*:\s*"1ns"', text) else 1.0
    values = []
    for check in re.finditer(r"timing_type\s*:\s*hold_\w+\s*;", text):
        end = text.find("timing_type", check.end())
        body = text[check.end():end if end > 0 else len(text)]
        for table in re.finditer(r"(rise|fall)_constraint\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)", body):
            values += [float(value) * unit for value in re.findall(r"-?[0-9.]+", table.group(2))]
    if not values:
        raise InputError(f"{liberty} has no hold tables")
    return min(values), max(values)


def stage_names(path):
    names = set()
    with open(path) as def_file:
        for line in def_file:
            found = re.match(r"\s*-\s+(hold\d+)\s", line)
            if found:
                names.add(found.group(1))
    if not names:
        raise InputError(f"{path} holds no hold buffers")
    return names


def domain_of(clocks):
    """clk_q is generated from clk_pa or clk_pb, which its registers also see."""
    return "clk_q" if "clk_q" in clocks.split(",") else clocks or "unclocked"


def crossing_sources(endpoint, domain, starts, crossings):
    """Startpoints of an endpoint's fanin that a [[crossing]] names, launched in another domain."""
    register = register_name(endpoint)
    sources = set()
    for crossing in crossings:
        if "to" in crossing and not matches(register, crossing["to"]):
            continue
        for start, start_clocks in starts:
            is_port = "/" not in start
            if matches(start if is_port else register_name(start), crossing["from"]):
                if is_port or domain_of(start_clocks) != domain:
                    sources.add(start if is_port else register_name(start))
    return sources


def slack_row(slacks):
    timed = sorted(slack for slack in slacks if math.isfinite(slack) and abs(slack) < 1e20)
    counts = [0] * (len(SLACK_BINS) + 1)
    for slack in timed:
        counts[sum(slack >= edge for edge in SLACK_BINS)] += 1
    worst = f"{timed[0]:+.1f}" if timed else "-"
    median = f"{timed[len(timed) // 2]:+.1f}" if timed else "-"
    return [len(slacks), worst, median, *counts, len(slacks) - len(timed)]


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header, *rows]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    print("\n".join(["", title, rule, line(header), rule, *map(line, rows), rule]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=Path, required=True, help="folder of the tables of hold_buffers.tcl")
    parser.add_argument("--config", type=Path, required=True, help="sign-off configuration with [[crossing]]")
    parser.add_argument("--liberty", type=Path, action="append", default=[], help="Liberty view of a macro")
    parser.add_argument("--stage", action="append", default=[], help="NAME=DEF of a layout step, in flow order")
    args = parser.parse_args()

    try:
        buffers = read_rows(args.dir / "buffers_perf.tsv", 5)
        if read_rows(args.dir / "buffers_shift.tsv", 5) != buffers:
            raise InputError("the hold buffers of the perf and shift sessions differ")
        endpoint_rows = {mode: read_rows(args.dir / f"endpoints_{mode}.tsv", 6) for mode in MODES}
        crossings = tomllib.loads(args.config.read_text()).get("crossing", [])
        if not crossings:
            raise InputError(f"{args.config} lists no [[crossing]]")
        holds = {liberty.stem: macro_hold(liberty) for liberty in args.liberty}
        stages = [(name, stage_names(path)) for name, path in (stage.split("=", 1) for stage in args.stage)]
    except (OSError, ValueError, tomllib.TOMLDecodeError, InputError) as error:
        sys.exit(f"hold_buffers: FAIL: {error}")

    # endpoints, classed by pin and, for data pins, by the [[crossing]] sources in their fanin
    endpoints = {}
    for name, kind, master, clocks, _, _, *starts in endpoint_rows["perf"]:
        domain = domain_of(clocks)
        pairs = [tuple(start.rsplit("=", 1)) for start in starts]
        sources = crossing_sources(name, domain, pairs, crossings) if kind not in ("macro", "SI") else set()
        cls = "a" if kind == "macro" else "b" if kind == "SI" else "c" if sources else "d"
        endpoints[name] = dict(cls=cls, master=master, domain=domain, sources=sources,
                               port_fed=any("/" not in start for start, _ in pairs))
    for mode in MODES:
        for name, _, _, _, slack, worst_start, *_ in endpoint_rows[mode]:
            if name not in endpoints:
                sys.exit(f"hold_buffers: FAIL: {name} is an endpoint in {mode} only")
            endpoints[name][mode] = float(slack)
            endpoints[name][f"{mode}_start"] = worst_start

    # Each buffer goes to the first class, in the order a, b, c, d, that its fanout reaches.
    names = {row[0] for row in buffers}
    records = []
    for name, master, area, driver, *ends in buffers:
        missing = [end for end in ends if end not in endpoints or "shift" not in endpoints[end]]
        if missing:
            sys.exit(f"hold_buffers: FAIL: {name} feeds endpoints without a row: {missing[:3]}")
        reached = "".join(sorted({endpoints[end]["cls"] for end in ends}))
        stage = next((stage for stage, stage_set in stages if name in stage_set), "later")
        records.append(dict(name=name, master=master, area=float(area), reached=reached, cls=reached[0],
                            head=driver not in names, ends=ends, stage=stage))

    def total(chosen):
        return [len(chosen), f"{sum(record['area'] for record in chosen):.3f}"]

    print(f"{len(records)} hold buffers (instances named hold<N>), {sum(r['area'] for r in records):.3f} um2")

    rows = []
    for cls, label in CLASSES.items():
        chosen = [record for record in records if record["cls"] == cls]
        rows.append([f"({cls}) {label}", *total(chosen), sum(record["head"] for record in chosen),
                     sum(len(record["reached"]) > 1 for record in chosen)])
    rows.append(["total", *total(records), sum(r["head"] for r in records),
                 sum(len(r["reached"]) > 1 for r in records)])
    table("Buffers by class", ["class", "buffers", "area um2", "chains", "mixed"], rows)
    print("chains are counted by their first buffer; a mixed buffer also reaches endpoints of a later class")
    print("classes reached by mixed buffers: " + ", ".join(
        f"{combination} {count}" for combination, count in
        sorted(Counter(r["reached"] for r in records if len(r["reached"]) > 1).items())))

    rows = []
    for cls in CLASSES:
        for master in sorted({record["master"] for record in records}):
            chosen = [r for r in records if r["cls"] == cls and r["master"] == master]
            if chosen:
                rows.append([f"({cls})", master, *total(chosen)])
    for master in sorted({record["master"] for record in records}):
        rows.append(["all", master, *total([r for r in records if r["master"] == master])])
    table("Buffers by class and master", ["class", "master", "buffers", "area um2"], rows)

    rows = []
    for domain in sorted({endpoints[end]["domain"] for r in records if r["cls"] == "d" for end in r["ends"]}):
        for port_fed in (True, False):
            chosen = [r for r in records if r["cls"] == "d" and any(
                endpoints[end]["domain"] == domain and endpoints[end]["port_fed"] == port_fed
                for end in r["ends"] if endpoints[end]["cls"] == "d")]
            if chosen:
                rows.append([domain, "yes" if port_fed else "no", *total(chosen)])
    table("Class (d) by the clock of its endpoints in perf, and whether an input port is in their fanin",
          ["clock", "port in fanin", "buffers", "area um2"], rows)

    if stages:
        rows = []
        for stage in [name for name, _ in stages] + ["later"]:
            counts = [sum(r["stage"] == stage and r["cls"] == cls for r in records) for cls in CLASSES]
            if sum(counts) or stage != "later":
                rows.append([stage, *counts, sum(counts)])
        table("Buffers by the layout step that added them (the first step whose DEF holds the name)",
              ["step", *[f"({cls})" for cls in CLASSES], "total"], rows)

    if holds:
        rows = []
        for macro, (low, high) in sorted(holds.items()):
            chosen = [r for r in records if r["cls"] == "a"
                      and any(endpoints[end]["master"] == macro for end in r["ends"])]
            pins = {end for r in chosen for end in r["ends"] if endpoints[end]["master"] == macro}
            hold = f"{low:.0f} ps" if low == high else f"{low:.0f} to {high:.0f} ps"
            rows.append([macro, hold, len(pins), len(chosen)])
        table("SRAM macros: hold requirement of the Liberty view, pins and buffers of class (a)",
              ["macro", "hold", "pins fed", "buffers"], rows)

    rows = []
    for cls in CLASSES:
        ends = {end for r in records for end in r["ends"] if endpoints[end]["cls"] == cls}
        for mode in MODES:
            rows.append([f"({cls})", mode, *slack_row([endpoints[end][mode] for end in ends])])
    edges = [f"{edge:g}" for edge in SLACK_BINS]
    bins = [f"<{edges[0]}"] + [f"{low}-{high}" for low, high in zip(edges, edges[1:])] + [f">={edges[-1]}"]
    table("Hold slack at FF (ps) of the endpoints of each class that hold buffers feed",
          ["class", "mode", "endpoints", "worst", "median", *bins, "no check"], rows)

    crossing_ends = {end for r in records for end in r["ends"] if endpoints[end]["cls"] == "c"}
    from_source = sum(register_name(endpoints[end]["shift_start"]) in endpoints[end]["sources"]
                      for end in crossing_ends)
    print(f"\nclass (c): {from_source} of {len(crossing_ends)} endpoints have their worst hold path in shift"
          " from a [[crossing]] source")

    words = [pattern for crossing in crossings if crossing.get("scheme") == "qualified"
             for pattern in crossing["from"]]
    word_side = [r for r in records if r["cls"] == "d" and any(
        matches(register_name(end), words) for end in r["ends"] if endpoints[end]["cls"] == "d")]
    print(f"class (d): {len(word_side)} buffers ({total(word_side)[1]} um2) feed D pins of the registers that"
          " hold the words of qualified crossings")

    with open(args.dir / "hold_buffer_classes.tsv", "w") as out:
        out.write("buffer\tmaster\tarea_um2\tclass\treached\tstep\tendpoints\n")
        for r in records:
            out.write(f"{r['name']}\t{r['master']}\t{r['area']:.5f}\t{r['cls']}\t{r['reached']}\t"
                      f"{r['stage']}\t{len(r['ends'])}\n")


if __name__ == "__main__":
    main()
