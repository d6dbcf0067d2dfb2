#!/usr/bin/env python3
"""What the clock takes from the register paths near failing at SS, against the timing budget."""

import argparse
import re

import common

CHECK = "clock_cost"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the paths report of the functional mode at SS")
    parser.add_argument("--limit-ps", type=float, required=True)
    arguments = parser.parse_args()

    report = common.need_file(CHECK, arguments.report)
    found = None
    for line in report.read_text().splitlines():
        match = re.match(r"clock_cost registers endpoints (\d+) within 60 ps, mean ([-0-9.]+) ps, "
                         r"largest ([-0-9.]+) ps at (\S*)$", line)
        if match:
            found = match
    if found is None:
        common.verdict(CHECK, False, f"cannot run: {report} has no clock_cost line for registers")

    count, mean, largest, end = int(found.group(1)), float(found.group(2)), float(found.group(3)), found.group(4)
    text = (f"the clock takes {mean:.1f} ps on average and {largest:.1f} ps at most from {count} register paths "
            f"within 60 ps of failing, at {end or 'no endpoint'}; limit {arguments.limit_ps:.0f} ps; {report}")
    common.verdict(CHECK, count == 0 or largest <= arguments.limit_ps, text)


if __name__ == "__main__":
    main()
