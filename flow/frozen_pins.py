#!/usr/bin/env python3
"""Write the signal pins of a routed DEF as a Tcl list for the floorplan to place."""

import argparse
import pathlib
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+ .*\+ USE (\w+)")
LAYER = re.compile(r"^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"^\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")


def read_pins(path):
    units = None
    pins = []
    current = None
    shape = None
    section = False
    for line in open(path):
        if match := UNITS.match(line):
            units = int(match.group(1))
        if line.startswith("PINS "):
            section = True
            continue
        if line.startswith("END PINS"):
            break
        if not section:
            continue
        if match := PIN.match(line):
            current = match.group(1) if match.group(2) not in ("POWER", "GROUND") else None
            shape = None
        elif current and (match := LAYER.match(line)):
            if shape is not None:
                sys.exit(f"frozen_pins: {current} has more than one shape")
            shape = (match.group(1), *map(int, match.groups()[1:]))
        elif current and (match := PLACED.match(line)):
            if shape is None or match.group(3) != "N":
                sys.exit(f"frozen_pins: {current} has no shape or an orientation other than N")
            layer, x0, y0, x1, y1 = shape
            x, y = int(match.group(1)), int(match.group(2))
            pins.append((current.replace("\\", ""), layer, x + x0, y + y0, x + x1, y + y1))
            current = None
    if units is None or not pins:
        sys.exit(f"frozen_pins: no units or no signal pins in {path}")
    return units, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", type=pathlib.Path, required=True)
    parser.add_argument("--release", required=True, help="the release whose pins these are")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    units, pins = read_pins(arguments.layout)
    lines = [f"# Signal pins of release {arguments.release}, from its routed DEF, in um",
             f"# Written by flow/frozen_pins.py; do not edit by hand",
             "set frozen_pins {"]
    for name, layer, x0, y0, x1, y1 in pins:
        lines.append(f"  {{{name} {layer} {x0 / units:.3f} {y0 / units:.3f} {x1 / units:.3f} {y1 / units:.3f}}}")
    lines.append("}")
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"frozen_pins: {len(pins)} signal pins of release {arguments.release} written to {arguments.output}")


if __name__ == "__main__":
    main()
