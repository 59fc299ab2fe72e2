#!/usr/bin/env python3
"""Outline, pins and supply pins of two abstracts of one block, compared shape by shape."""

import argparse
import re
import sys


def read_abstract(path):
    macro = None
    size = None
    pins = {}
    obstruction_layers = set()
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif words[0] == "DIRECTION" and pin:
                pins[pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obstruction:
                    obstruction_layers.add(layer)
            elif words[0] == "RECT" and pin:
                box = tuple(round(float(value), 4) for value in words[1:5])
                pins[pin]["shapes"].append((layer, box))
    if macro is None or size is None or not pins:
        sys.exit(f"lef_compare: {path} holds no macro, size or pins")
    for entry in pins.values():
        entry["shapes"].sort()
    return macro, size, pins, obstruction_layers


def side(box, size):
    x0, y0, x1, y1 = box
    width, height = size
    if x0 <= 0.001:
        return "west"
    if x1 >= width - 0.001:
        return "east"
    if y0 <= 0.001:
        return "south"
    if y1 >= height - 0.001:
        return "north"
    return "inside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    ref_macro, ref_size, ref_pins, ref_obs = read_abstract(args.reference)
    new_macro, new_size, new_pins, new_obs = read_abstract(args.candidate)
    faults = []
    if ref_macro != new_macro:
        faults.append(f"macro {ref_macro} against {new_macro}")
    if ref_size != new_size:
        faults.append(f"outline {ref_size[0]} x {ref_size[1]} against {new_size[0]} x {new_size[1]}")
    for name in sorted(set(ref_pins) - set(new_pins)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(new_pins) - set(ref_pins)):
        faults.append(f"pin {name} added")
    for name in sorted(set(ref_pins) & set(new_pins)):
        ref, new = ref_pins[name], new_pins[name]
        for key in ("direction", "use"):
            if ref[key] != new[key]:
                faults.append(f"pin {name} {key} {ref[key]} against {new[key]}")
        if ref["shapes"] != new["shapes"]:
            faults.append(f"pin {name} shapes {ref['shapes'][:2]} against {new['shapes'][:2]}")

    signal = [name for name, entry in ref_pins.items() if entry["use"] not in ("POWER", "GROUND")]
    supply = [name for name, entry in ref_pins.items() if entry["use"] in ("POWER", "GROUND")]
    sides = {}
    for name in signal:
        for layer, box in ref_pins[name]["shapes"]:
            key = (side(box, ref_size), layer)
            sides[key] = sides.get(key, 0) + 1
    print(f"outline: {ref_size[0]} x {ref_size[1]} um in {args.reference}, {new_size[0]} x {new_size[1]} um in {args.candidate}")
    print(f"signal pins: {len(signal)}, supply pins: {len(supply)} "
          f"({sum(len(ref_pins[name]['shapes']) for name in supply)} shapes)")
    for (where, layer), count in sorted(sides.items()):
        print(f"  {where:<6} {layer:<4} {count} shapes")
    print(f"obstruction layers: {' '.join(sorted(ref_obs))} against {' '.join(sorted(new_obs))}")
    if faults:
        for fault in faults[:20]:
            print(f"DIFFERENT {fault}")
        print(f"lef_compare: {len(faults)} differences")
        sys.exit(1)
    print("lef_compare: outline, every pin's name, direction, use, layer and shapes equal")


if __name__ == "__main__":
    main()
