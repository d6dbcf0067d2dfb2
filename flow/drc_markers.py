#!/usr/bin/env python3
"""Markers of the sign-off DRC run by rule, and how many lie on supply wires."""
import argparse
import collections
import re
import sys

# A via rule Vn.Mk.* is judged against the supply wires of Mk, the layer above
# the via.
VIA_RULE = re.compile(r"V(\d)\.M(\d)\.")


def supply_wires(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.find("\nSPECIALNETS")
    end = text.find("END SPECIALNETS")
    if start < 0 or end < 0:
        sys.exit(f"{def_path}: no supply wires")
    wires = collections.defaultdict(list)
    segment = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)\s+(?:\+ SHAPE \S+\s+)?"
                         r"\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)")
    for layer, width, x1, y1, x2, y2 in segment.findall(text[start:end]):
        half = int(width) / units / 2
        x1, y1 = int(x1) / units, int(y1) / units
        x2 = x1 if x2 == "*" else int(x2) / units
        y2 = y1 if y2 == "*" else int(y2) / units
        wires[layer].append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--markers", required=True, help="violations.txt of the sign-off DRC run")
    parser.add_argument("--def", dest="layout", required=True)
    arguments = parser.parse_args()

    wires = supply_wires(arguments.layout)
    counts = collections.Counter()
    on_supply = collections.Counter()
    for number, line in enumerate(open(arguments.markers), 1):
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"{arguments.markers}:{number}: not a marker line: {line.strip()}")
        rule = fields[0]
        x = (float(fields[1]) + float(fields[3])) / 2
        y = (float(fields[2]) + float(fields[4])) / 2
        counts[rule] += 1
        match = VIA_RULE.match(rule)
        if match:
            layer = f"M{match.group(2)}"
            if any(left - 0.05 <= x <= right + 0.05 and bottom - 0.05 <= y <= top + 0.05
                   for left, bottom, right, top in wires[layer]):
                on_supply[rule] += 1

    print(f"{'rule':<16} {'markers':>8} {'on supply wires':>16}")
    for rule, count in counts.most_common():
        supply = f"{on_supply[rule]:>16}" if VIA_RULE.match(rule) else f"{'-':>16}"
        print(f"{rule:<16} {count:>8} {supply}")
    print(f"{'total':<16} {sum(counts.values()):>8}")


if __name__ == "__main__":
    main()
