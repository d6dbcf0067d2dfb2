#!/usr/bin/env python3
"""List what a change did to a routed block: cells added, removed, resized and moved, and nets routed again."""

import argparse
import hashlib
import pathlib
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_def(path):
    """Cells (master, place) without fill, and a digest of each net's pins and wiring."""
    cells = {}
    nets = {}
    section = None
    current = None
    lines = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                section = "cells"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "cells":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    if not FILL.match(master):
                        cells[name] = (master, int(x), int(y), orient)
                elif line.strip().startswith("- "):
                    sys.exit(f"change_list: unread component line in {path}: {line.strip()}")
            elif section == "nets":
                if line.startswith("    - "):
                    current = line.split()[1]
                    lines = [line]
                elif current is not None:
                    lines.append(line)
                if current is not None and line.rstrip().endswith(";"):
                    nets[current] = hashlib.sha1("".join(lines).encode()).hexdigest()
                    current = None
    if not cells or not nets:
        sys.exit(f"change_list: no cells or nets read from {path}")
    return cells, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", type=pathlib.Path, required=True)
    parser.add_argument("--after", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    cells_before, nets_before = read_def(arguments.before)
    cells_after, nets_after = read_def(arguments.after)

    added = sorted(set(cells_after) - set(cells_before))
    removed = sorted(set(cells_before) - set(cells_after))
    kept = sorted(set(cells_before) & set(cells_after))
    resized = [name for name in kept if cells_before[name][0] != cells_after[name][0]]
    moved = [name for name in kept if cells_before[name][1:] != cells_after[name][1:]]
    routed = sorted(name for name in nets_after if nets_before.get(name) != nets_after[name])
    gone = sorted(set(nets_before) - set(nets_after))

    print(f"Against {arguments.before}, without fill, decap and taps:")
    print(f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
    print(f"nets new or with other pins or wires {len(routed)}, nets removed {len(gone)}")
    print()
    for title, names, table in (("Added", added, cells_after), ("Removed", removed, cells_before),
                                ("Resized", resized, cells_after), ("Moved", moved, cells_after)):
        print(f"{title} cells: {len(names)}")
        for name in names:
            master, x, y, _ = table[name]
            before = f"{cells_before[name][0]} -> " if title == "Resized" else ""
            print(f"  {name:44s} {before}{master:24s} ({x / 1000:.3f}, {y / 1000:.3f}) um")
    print(f"Nets routed again or new: {len(routed)}")
    for name in routed:
        print(f"  {name}{'' if name in nets_before else '  (new)'}")
    print(f"Nets removed: {len(gone)}")
    for name in gone:
        print(f"  {name}")


if __name__ == "__main__":
    main()
