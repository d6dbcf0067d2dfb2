#!/usr/bin/env python3
"""The clock tree stage on several placements.

core_clk buffer counts within a share of each other, highest against lowest,
and on each placement an estimate of both clocks' power (the tree report's
clock_group line) of at most a bar. The bar is the clock power goal scaled by
how far the estimate reads under the sign-off figure on this build's own tree.
"""

import argparse
import json
import re

import common

CHECK = "clock_placements"


def read_figures(path):
    """core_clk buffer count and both clocks' power of one tree's reports, slow and typical."""
    buffers = power = None
    for name in ("slow", "typical"):
        report = common.need_file(CHECK, f"{path}/4_1_clock_{name}.txt")
        for line in report.read_text().splitlines():
            match = re.match(r"clock core_clk buffers (\d+) ", line)
            if match:
                buffers = int(match.group(1))
            match = re.match(r"clock_group power_mw ([0-9.]+)$", line)
            if match:
                power = float(match.group(1))
    if buffers is None or power is None:
        common.verdict(CHECK, False, f"cannot run: {path} lacks the core_clk buffer count or the clock_group power line")
    return buffers, power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", nargs=2, action="append", required=True, metavar=("LABEL", "REPORTS"),
                        help="a placement's label and the reports folder of the tree stage run on it")
    parser.add_argument("--limit-pct", type=float, required=True, help="highest count against lowest")
    parser.add_argument("--goal-mw", type=float, required=True, help="the sign-off's clock power goal")
    parser.add_argument("--signoff-report", required=True,
                        help="report.json of the sign-off run on the first tree's build, for its clock_power_mw")
    arguments = parser.parse_args()
    if len(arguments.tree) < 2:
        common.verdict(CHECK, False, "cannot run: fewer than two placements")

    figures = [(label, *read_figures(path)) for label, path in arguments.tree]
    report = common.need_file(CHECK, arguments.signoff_report)
    try:
        signed = float(json.loads(report.read_text())["figures"]["clock_power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        common.verdict(CHECK, False, f"cannot run: no clock_power_mw in {report}: {error}")
    if signed <= 0:
        common.verdict(CHECK, False, f"cannot run: clock_power_mw reads {signed} in {report}")
    own_label, _, own_estimate = figures[0]
    ratio = own_estimate / signed
    bar = arguments.goal_mw * ratio
    print(f"{CHECK}: {own_label}: estimate {own_estimate:.3f} mW against {signed:.3f} mW at sign-off, "
          f"ratio {ratio:.3f}, bar {arguments.goal_mw} x {ratio:.3f} = {bar:.3f} mW")

    counts = [buffers for _, buffers, _ in figures]
    spread_pct = 100.0 * (max(counts) - min(counts)) / min(counts)
    over = [label for label, _, power in figures if power > bar]
    text = "; ".join(f"{label}: {buffers} buffers, {power:.3f} mW" for label, buffers, power in figures)
    common.verdict(CHECK, spread_pct <= arguments.limit_pct and not over,
                   f"{text}; counts {spread_pct:.1f}% apart (limit {arguments.limit_pct:.0f}%), "
                   f"power over {bar:.3f} mW on {len(over)} ({', '.join(over) or 'none'})")


if __name__ == "__main__":
    main()
