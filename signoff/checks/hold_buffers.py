#!/usr/bin/env python3
"""Hold buffers of the routed block by class and in total, each against a cap, from its hold buffer report."""

import argparse
import re

import common

CHECK = "hold_buffers"
CLASSES = {"into the SRAMs": "sram_max", "shift links": "shift_max", "port inputs": "port_max",
           "other functional paths": "other_max"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the hold buffer report of the routed block")
    parser.add_argument("--total-max", type=int, required=True)
    parser.add_argument("--sram-max", type=int, required=True)
    parser.add_argument("--shift-max", type=int, required=True)
    parser.add_argument("--port-max", type=int, required=True)
    parser.add_argument("--other-max", type=int, required=True)
    arguments = parser.parse_args()

    report = common.need_file(CHECK, arguments.report)
    counts = {}
    total = None
    for line in report.read_text().splitlines():
        for name in CLASSES:
            match = re.match(rf"{re.escape(name)}\s+(\d+)\s+(\d+)", line)
            if match:
                counts[name] = int(match.group(1))
        match = re.match(r"total\s+(\d+)$", line.strip())
        if match:
            total = int(match.group(1))
    missing = [name for name in CLASSES if name not in counts] + (["total"] if total is None else [])
    if missing:
        common.verdict(CHECK, False, f"cannot run: {report} has no row for {', '.join(missing)}")
    if total != sum(counts.values()):
        common.verdict(CHECK, False, f"cannot run: the classes of {report} add up to {sum(counts.values())}, "
                                     f"its total reads {total}")

    caps = {name: getattr(arguments, option) for name, option in CLASSES.items()}
    over = [name for name in CLASSES if counts[name] > caps[name]] + (["total"] if total > arguments.total_max else [])
    text = ", ".join(f"{name} {counts[name]}" for name in CLASSES)
    limits = ", ".join(f"{name} at most {caps[name]}" for name in CLASSES)
    common.verdict(CHECK, not over,
                   f"{text}, total {total}; {limits}, total at most {arguments.total_max}; "
                   f"over: {', '.join(over) or 'none'}; {report}")


if __name__ == "__main__":
    main()
