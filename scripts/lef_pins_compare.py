#!/usr/bin/env python3
# ----------------------------------------------------------------------
# lef_pins_compare.py  Pins of two abstracts compared shape by shape
# ----------------------------------------------------------------------
"""Print every pin whose direction, use, layers or rectangles differ
between two LEF abstracts of one macro, and exit 1 if any does."""

import re
import sys


def read_pins(path):
    pins = {}
    name = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            name = words[1]
            pins[name] = {"direction": "", "use": "", "shapes": []}
        elif name is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            pins[name]["shapes"].sort()
            name = None
        elif words[0] == "DIRECTION":
            pins[name]["direction"] = words[1]
        elif words[0] == "USE":
            pins[name]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = re.findall(r"-?\d+(?:\.\d+)?", line)
            pins[name]["shapes"].append((layer, tuple(float(number) for number in numbers[-4:])))
    return pins


def main():
    if len(sys.argv) != 3:
        print("usage: lef_pins_compare.py RELEASED.lef NEW.lef")
        return 2
    released = read_pins(sys.argv[1])
    new = read_pins(sys.argv[2])
    if not released or not new:
        print("LEF PINS FAIL: no pins read")
        return 1
    differences = 0
    for name in sorted(set(released) | set(new)):
        if name not in new:
            print(f"missing   {name}")
        elif name not in released:
            print(f"added     {name}")
        elif released[name] != new[name]:
            print(f"changed   {name}")
        else:
            continue
        differences += 1
    shapes = sum(len(pin["shapes"]) for pin in new.values())
    if differences:
        print(f"LEF PINS FAIL: {differences} of {len(released)} pins differ")
        return 1
    print(f"LEF PINS PASS: {len(new)} pins with {shapes} shapes equal to the released abstract")
    return 0


if __name__ == "__main__":
    sys.exit(main())
