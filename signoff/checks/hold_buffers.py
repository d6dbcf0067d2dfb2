#!/usr/bin/env python3
"""Hold buffers into the SRAMs against a cap, from the routed block's hold buffer report."""

import argparse
import re

import common

CHECK = "hold_buffers"
CLASSES = ("into the SRAMs", "shift links", "other functional paths")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the hold buffer report of the routed block")
    parser.add_argument("--sram-max", type=int, required=True)
    arguments = parser.parse_args()

    report = common.need_file(CHECK, arguments.report)
    counts = {}
    for line in report.read_text().splitlines():
        for name in CLASSES:
            match = re.match(rf"{re.escape(name)}\s+(\d+)\s+(\d+)", line)
            if match:
                counts[name] = int(match.group(1))
    missing = [name for name in CLASSES if name not in counts]
    if missing:
        common.verdict(CHECK, False, f"cannot run: {report} has no row for {', '.join(missing)}")

    text = ", ".join(f"{name} {counts[name]}" for name in CLASSES)
    common.verdict(CHECK, counts["into the SRAMs"] <= arguments.sram_max,
                   f"{text}; into the SRAMs at most {arguments.sram_max}; {report}")


if __name__ == "__main__":
    main()
