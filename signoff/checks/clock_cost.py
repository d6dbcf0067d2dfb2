#!/usr/bin/env python3
"""What the clock takes from the register paths near failing at SS before the ECO stage, against its aim."""

import argparse
import re

import common

CHECK = "clock_cost"
SHARE = re.compile(r"Clock's share of the register paths within 60 ps of failing at SS, "
                   r"worst: (none|[0-9.]+ ps) before, (none|[0-9.]+ ps) after\.$")
STEP = "eco: the clock takes "


def figure(text):
    return None if text == "none" else float(text.split()[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the ECO stage's report")
    parser.add_argument("--log", required=True, help="the ECO stage's log")
    parser.add_argument("--limit-ps", type=float, required=True)
    arguments = parser.parse_args()

    report = common.need_file(CHECK, arguments.report)
    log = common.need_file(CHECK, arguments.log)
    found = None
    for line in report.read_text().splitlines():
        match = SHARE.match(line.strip())
        if match:
            found = match
    if found is None:
        common.verdict(CHECK, False, f"cannot run: {report} has no line on the clock's share of the register paths")
    before, after = figure(found.group(1)), figure(found.group(2))
    steps = [line for line in log.read_text(errors="replace").splitlines() if line.startswith(STEP)]

    if before is None:
        share = "no register path lay within 60 ps of failing at SS before the ECO stage"
    else:
        share = (f"the clock takes {before:.1f} ps at most from the register paths within 60 ps of failing at SS "
                 f"before the ECO stage, limit {arguments.limit_ps:.0f} ps")
    after_text = "none" if after is None else f"{after:.1f} ps"
    count = f"{len(steps)} clock-share repair step{'' if len(steps) == 1 else 's'}"
    text = f"{share}; after it {after_text}; {count} in {log}; {report}"
    common.verdict(CHECK, (before is None or before <= arguments.limit_ps) and not steps, text)


if __name__ == "__main__":
    main()
