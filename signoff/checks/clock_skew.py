#!/usr/bin/env python3
"""Pairwise setup skew of the core_clk registers, on the tree and on the routed block before the ECO stage."""

import argparse
import pathlib
import re

import common

CHECK = "clock_skew"
ECO_SKEW = re.compile(r"Pairwise setup skew of core_clk registers at SS: ([-0-9.]+) ps before, ([-0-9.]+) ps after\.$")
SETUP = re.compile(r"clock core_clk skew_setup_ps ([-0-9.]+) from (\S+) to (\S+)$")
HOLD = re.compile(r"clock core_clk skew_hold_ps ([-0-9.]+) from (\S+) to (\S+)$")
SPREAD = re.compile(r"clock core_clk late_spread_ps ([-0-9.]+) from ([-0-9.]+) to ([-0-9.]+) over (\d+) registers$")


def last_match(path, pattern, what):
    """The last line of path that matches pattern; a missing line fails the check."""
    found = None
    for line in path.read_text().splitlines():
        match = pattern.match(line.strip())
        if match:
            found = match
    if found is None:
        common.verdict(CHECK, False, f"cannot run: {path} has no {what} line")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco-report", required=True, help="the ECO stage's report")
    parser.add_argument("--tree-slow", required=True, help="the tree stage's clock report at SS")
    parser.add_argument("--tree-fast", required=True, help="the tree stage's clock report at FF")
    parser.add_argument("--routed-slow", help="the routed block's clock report at SS, read where it exists")
    parser.add_argument("--routed-fast", help="the routed block's clock report at FF, read where it exists")
    parser.add_argument("--routed-limit-ps", type=float, required=True)
    parser.add_argument("--tree-limit-ps", type=float, required=True)
    arguments = parser.parse_args()

    eco = common.need_file(CHECK, arguments.eco_report)
    tree_slow = common.need_file(CHECK, arguments.tree_slow)
    tree_fast = common.need_file(CHECK, arguments.tree_fast)
    routed_before, routed_after = (float(value) for value in last_match(eco, ECO_SKEW, "pairwise setup skew").groups())
    setup = last_match(tree_slow, SETUP, "core_clk skew_setup_ps")
    spread = last_match(tree_slow, SPREAD, "core_clk late_spread_ps")
    hold = last_match(tree_fast, HOLD, "core_clk skew_hold_ps")
    tree_skew = float(setup.group(1))

    # Routed reports, for the record
    record = []
    for name, pattern, kind in ((arguments.routed_slow, SETUP, "setup"), (arguments.routed_fast, HOLD, "hold")):
        if name and pathlib.Path(name).exists():
            path = common.need_file(CHECK, name)
            match = last_match(path, pattern, f"core_clk skew_{kind}_ps")
            record.append(f"routed {kind} skew {float(match.group(1)):.1f} ps from {match.group(2)} to {match.group(3)}")
    if not record:
        record.append("no routed clock report")

    text = (f"routed before the ECO stage {routed_before:.1f} ps (limit {arguments.routed_limit_ps:.1f} ps), "
            f"after it {routed_after:.1f} ps; tree {tree_skew:.1f} ps (limit {arguments.tree_limit_ps:.1f} ps) "
            f"from {setup.group(2)} to {setup.group(3)}; late spread {float(spread.group(1)):.1f} ps over "
            f"{spread.group(4)} registers; tree hold skew {float(hold.group(1)):.1f} ps; {'; '.join(record)}; {eco}")
    common.verdict(CHECK, routed_before <= arguments.routed_limit_ps and tree_skew <= arguments.tree_limit_ps, text)


if __name__ == "__main__":
    main()
