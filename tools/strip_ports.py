#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires (eqcheck hook)."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\)\s*;", text, flags=re.S)
    if not header:
        sys.exit(f"strip_ports: no module header in {args.netlist}")

    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"strip_ports: {port} is not a port of {args.netlist}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                                 flags=re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {port}")

    new_header = header.group(0).replace(header.group(1), ", ".join(names))
    text = text.replace(header.group(0), new_header, 1)
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
