#!/usr/bin/env python3
"""The clock tree stage on several placements.

Structural core_clk buffer counts (delay cells left out) within a share of
each other, highest against lowest; on each placement a setup skew under a
limit, delay cells within a tenth of their prediction, and an estimate of
both clocks' power (the tree report's clock_group line) of at most a bar. The
bar is the clock power goal scaled by how far the estimate reads under the
sign-off figure on this build's own tree.
"""

import argparse
import json
import re

import common

CHECK = "clock_placements"
FIGURES = {
    "slow": {
        "buffers": re.compile(r"clock core_clk buffers (\d+) "),
        "delay_cells": re.compile(r"clock core_clk delay_cells (\d+)$"),
        "skew": re.compile(r"clock core_clk skew_setup_ps ([-0-9.]+) from \S+ to \S+$"),
    },
    "typical": {"power": re.compile(r"clock_group power_mw ([0-9.]+)$")},
}


def read_figures(path):
    """Buffer and delay cell counts and setup skew from one tree's slow report, both clocks' power from its typical one."""
    values = {}
    for name, patterns in FIGURES.items():
        report = common.need_file(CHECK, f"{path}/4_1_clock_{name}.txt")
        for line in report.read_text().splitlines():
            for figure, pattern in patterns.items():
                match = pattern.match(line.strip())
                if match:
                    values[figure] = float(match.group(1))
    missing = [figure for patterns in FIGURES.values() for figure in patterns if figure not in values]
    if missing:
        common.verdict(CHECK, False, f"cannot run: {path} lacks the core_clk line for {', '.join(missing)}")
    return values


def delay_limit(predicted):
    return predicted + max(predicted // 10, 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", nargs=2, action="append", required=True, metavar=("LABEL", "REPORTS"),
                        help="a placement's label and the reports folder of the tree stage run on it")
    parser.add_argument("--predicted-delay-cells", nargs=2, action="append", required=True, metavar=("LABEL", "N"))
    parser.add_argument("--limit-pct", type=float, required=True, help="highest structural count against lowest")
    parser.add_argument("--skew-limit-ps", type=float, required=True)
    parser.add_argument("--goal-mw", type=float, required=True, help="the sign-off's clock power goal")
    parser.add_argument("--signoff-report", required=True,
                        help="report.json of the sign-off run on the first tree's build, for its clock_power_mw")
    arguments = parser.parse_args()
    if len(arguments.tree) < 2:
        common.verdict(CHECK, False, "cannot run: fewer than two placements")
    predicted = {}
    for label, count in arguments.predicted_delay_cells:
        if not count.isdigit():
            common.verdict(CHECK, False, f"cannot run: the prediction of delay cells for {label} reads '{count}'")
        predicted[label] = int(count)
    unpredicted = [label for label, _ in arguments.tree if label not in predicted]
    if unpredicted or len(predicted) != len(arguments.tree):
        common.verdict(CHECK, False, f"cannot run: the predictions of delay cells name {', '.join(predicted)}, "
                                     f"the trees {', '.join(label for label, _ in arguments.tree)}")

    trees = [(label, read_figures(path)) for label, path in arguments.tree]
    report = common.need_file(CHECK, arguments.signoff_report)
    try:
        signed = float(json.loads(report.read_text())["figures"]["clock_power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        common.verdict(CHECK, False, f"cannot run: no clock_power_mw in {report}: {error}")
    if signed <= 0:
        common.verdict(CHECK, False, f"cannot run: clock_power_mw reads {signed} in {report}")
    own_label, own = trees[0]
    ratio = own["power"] / signed
    bar = arguments.goal_mw * ratio
    print(f"{CHECK}: {own_label}: estimate {own['power']:.3f} mW against {signed:.3f} mW at sign-off, "
          f"ratio {ratio:.3f}, bar {arguments.goal_mw} x {ratio:.3f} = {bar:.3f} mW")

    counts = [values["buffers"] - values["delay_cells"] for _, values in trees]
    if min(counts) <= 0:
        common.verdict(CHECK, False, f"cannot run: a tree reads {min(counts):.0f} structural buffers")
    spread_pct = 100.0 * (max(counts) - min(counts)) / min(counts)
    skewed = [label for label, values in trees if values["skew"] > arguments.skew_limit_ps]
    delayed = [label for label, values in trees if values["delay_cells"] > delay_limit(predicted[label])]
    over = [label for label, values in trees if values["power"] > bar]
    text = "; ".join(f"{label}: {values['buffers'] - values['delay_cells']:.0f} structural buffers, "
                     f"{values['delay_cells']:.0f} delay cells (at most {delay_limit(predicted[label])}), "
                     f"skew {values['skew']:.1f} ps, {values['power']:.3f} mW" for label, values in trees)
    common.verdict(CHECK, spread_pct <= arguments.limit_pct and not skewed and not delayed and not over,
                   f"{text}; structural counts {spread_pct:.1f}% apart (limit {arguments.limit_pct:.0f}%), "
                   f"skew over {arguments.skew_limit_ps:.0f} ps on {len(skewed)} ({', '.join(skewed) or 'none'}), "
                   f"delay cells over their prediction on {len(delayed)} ({', '.join(delayed) or 'none'}), "
                   f"power over {bar:.3f} mW on {len(over)} ({', '.join(over) or 'none'})")


if __name__ == "__main__":
    main()
