#!/usr/bin/env python3
"""Copy of a qae netlist with one seeded scan fault, for the scan shift check."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^ SDFHx\d+_ASAP7_75t_\w+ (\S+) ")

# The cut leaves a chain flop's scan input open, which the trace also sees. The
# clock fault moves one chain flop onto the raw clk_mesh port, past its test
# mux, which only the shift can show.
FAULTS = {
    "cut": ("SI", "SI()"),
    "clock": ("CLK", "CLK(clk_mesh)"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=sorted(FAULTS), default="cut")
    parser.add_argument("--flop", type=int, default=5000, help="which scan flop, counted in file order")
    arguments = parser.parse_args()
    pin, replacement = FAULTS[arguments.fault]

    # Instances span several lines, so the pin is changed on the first line
    # that carries it after the chosen flop's header.
    count = 0
    flop = None
    done = False
    lines = []
    with open(arguments.netlist) as netlist:
        for line in netlist:
            match = SCAN_FLOP.match(line)
            if match:
                count += 1
                if count == arguments.flop:
                    flop = match.group(1)
            if flop and not done and f".{pin}(" in line:
                line = re.sub(rf"\.{pin}\([^()]*\)", "." + replacement, line, count=1)
                done = True
            lines.append(line)

    if not done:
        print(f"scan_shift_fault: no scan flop {arguments.flop} with pin {pin}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as output:
        output.writelines(lines)
    print(f"scan_shift_fault: {flop} now has .{replacement}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
