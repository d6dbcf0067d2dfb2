#!/usr/bin/env python3
"""The clock tree stage on two placements: core_clk buffers and clock power within a share of each other."""

import argparse
import re
import sys

import common

CHECK = "clock_placements"


def read_figures(path):
    """core_clk buffer count and clock power of one tree's reports, slow and typical."""
    buffers = power = None
    for name in ("slow", "typical"):
        report = common.need_file(CHECK, f"{path}/4_1_clock_{name}.txt")
        for number, line in enumerate(report.read_text().splitlines(), 1):
            match = re.match(r"clock core_clk buffers (\d+) ", line)
            if match:
                buffers = int(match.group(1))
            match = re.match(r"clock core_clk power_mw ([0-9.]+) ", line)
            if match:
                power = float(match.group(1))
    if buffers is None or power is None:
        common.verdict(CHECK, False, f"cannot run: {path} lacks the core_clk buffer count or power line")
    return buffers, power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="reports folder of this build's tree")
    parser.add_argument("--trial", required=True, help="reports folder of the tree on the other placement")
    parser.add_argument("--label", default="other placement")
    parser.add_argument("--limit-pct", type=float, required=True)
    arguments = parser.parse_args()

    own_buffers, own_power = read_figures(arguments.build)
    trial_buffers, trial_power = read_figures(arguments.trial)
    buffer_pct = 100.0 * abs(own_buffers - trial_buffers) / min(own_buffers, trial_buffers)
    power_pct = 100.0 * abs(own_power - trial_power) / min(own_power, trial_power)
    common.verdict(CHECK, buffer_pct <= arguments.limit_pct and power_pct <= arguments.limit_pct,
                   f"core_clk buffers {own_buffers} here, {trial_buffers} on the {arguments.label} ({buffer_pct:.1f}%); "
                   f"clock power {own_power:.3f} and {trial_power:.3f} mW ({power_pct:.1f}%); limit {arguments.limit_pct:.0f}%")


if __name__ == "__main__":
    main()
