#!/usr/bin/env python3
"""Share of standard cells that are SLVT, in a netlist or a DEF."""

import argparse
import collections
import pathlib
import re

import common

CHECK = "slvt_share"
SLVT = re.compile(r"_ASAP7_75t_SL$")
STANDARD = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def cells_of_def(path):
    masters = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return masters
            elif inside:
                match = DEF_COMPONENT.match(line)
                if match:
                    masters.append(match.group(2))
    common.verdict(CHECK, False, f"cannot run: no COMPONENTS section in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="netlist (.v) or DEF (.def)")
    parser.add_argument("--limit-pct", type=float, required=True)
    arguments = parser.parse_args()

    layout = common.need_file(CHECK, arguments.layout)
    if layout.suffix == ".def":
        masters = cells_of_def(layout)
    else:
        masters = [cell for cell, _ in common.read_netlist(layout).values()]
    counts = collections.Counter(masters)

    # Taps, fill and decaps carry no logic and count on neither side.
    logic = {cell: count for cell, count in counts.items() if STANDARD.search(cell) and not PHYSICAL.match(cell)}
    physical = sum(count for cell, count in counts.items() if PHYSICAL.match(cell))
    others = sorted(cell for cell in counts if not STANDARD.search(cell))
    total = sum(logic.values())
    if total == 0:
        common.verdict(CHECK, False, f"cannot run: no standard cells read from {layout}")
    slvt = sum(count for cell, count in logic.items() if SLVT.search(cell))
    share = 100.0 * slvt / total
    common.verdict(CHECK, share <= arguments.limit_pct,
                   f"{share:.1f}% SLVT ({slvt} of {total} standard cells), limit {arguments.limit_pct:.0f}%; "
                   f"{physical} taps and fill and {sum(counts[cell] for cell in others)} macros or other cells ({', '.join(others)}) "
                   f"not counted; {layout}")


if __name__ == "__main__":
    main()
