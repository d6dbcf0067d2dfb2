#!/usr/bin/env python3
"""The routed block's clock arrivals against release 1.7's, at SS and FF."""

import argparse
import re

import common

CHECK = "clock_reference"
MEAN = re.compile(r"clock core_clk mean_arrival_ps ([-0-9.]+) over (\d+) registers$")
LEAD = re.compile(r"clock macro (\S+) lead_ps ([-0-9.]+) macro_ps ([-0-9.]+) registers_ps ([-0-9.]+) over (\d+) inputs$")


def read_report(path):
    """Mean arrival and each macro's lead."""
    report = common.need_file(CHECK, path)
    mean = None
    leads = {}
    for line in report.read_text().splitlines():
        line = line.strip()
        if match := MEAN.match(line):
            mean = float(match.group(1))
        elif match := LEAD.match(line):
            leads[common.plain_name(match.group(1))] = float(match.group(2))
    if mean is None or not leads:
        common.verdict(CHECK, False, f"cannot run: {report} lacks the core_clk mean arrival or the macro leads")
    return mean, leads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True, help="the routed block's clock report at SS")
    parser.add_argument("--fast", required=True, help="the routed block's clock report at FF")
    parser.add_argument("--slow-mean-ps", type=float, required=True, help="1.7's mean arrival at SS")
    parser.add_argument("--fast-mean-ps", type=float, required=True, help="1.7's mean arrival at FF")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--fast-leads", required=True, help="1.7's lead of each macro at FF, as NAME:PS words")
    parser.add_argument("--min-lead-ps", type=float, required=True, help="each macro's lead at SS")
    arguments = parser.parse_args()

    reference = {}
    for word in arguments.fast_leads.split():
        name, _, value = word.rpartition(":")
        if not re.fullmatch(r"-?[0-9.]+", value) or not name:
            common.verdict(CHECK, False, f"cannot run: '{word}' in the list of leads at FF is not NAME:PS")
        reference[name] = float(value)
    if not reference:
        common.verdict(CHECK, False, "cannot run: the list of leads at FF is empty")

    slow_mean, slow_leads = read_report(arguments.slow)
    fast_mean, fast_leads = read_report(arguments.fast)
    faults = []
    for corner, mean, target in (("SS", slow_mean, arguments.slow_mean_ps), ("FF", fast_mean, arguments.fast_mean_ps)):
        if abs(mean - target) > arguments.tolerance_ps:
            faults.append(f"mean arrival at {corner} {mean:.1f} ps against 1.7's {target:.1f} ps")

    # Macro leads
    names = sorted(set(reference) | set(slow_leads) | set(fast_leads))
    short = 0
    for name in names:
        if name not in reference or name not in slow_leads or name not in fast_leads:
            faults.append(f"{name} missing from the {'list' if name not in reference else 'reports'}")
            continue
        if fast_leads[name] < reference[name] or slow_leads[name] < arguments.min_lead_ps:
            short += 1
            faults.append(f"{name} leads by {fast_leads[name]:.1f} ps at FF (1.7 {reference[name]:.1f}) "
                          f"and {slow_leads[name]:.1f} ps at SS")

    text = (f"mean arrival {slow_mean:.1f} ps at SS, {fast_mean:.1f} ps at FF against 1.7's {arguments.slow_mean_ps:.1f} "
            f"and {arguments.fast_mean_ps:.1f} within {arguments.tolerance_ps:.0f} ps; {short} of {len(names)} macros short of their "
            f"lead (1.7's at FF, {arguments.min_lead_ps:.0f} ps at SS); {len(faults)} fault{'' if len(faults) == 1 else 's'}"
            + (f": {'; '.join(faults[:5])}" if faults else "") + f"; {arguments.slow}")
    common.verdict(CHECK, not faults, text)


if __name__ == "__main__":
    main()
