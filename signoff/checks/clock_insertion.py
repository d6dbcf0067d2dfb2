#!/usr/bin/env python3
"""Clock insertion delay: the latest clock arrival at any flop or macro clock pin at SS."""

import argparse
import os
import pathlib
import re

import common

CHECK = "clock_insertion"
LINE = re.compile(r"^clock (\S+) pins (\d+) latest ([-0-9.e+]+) at (\S*) earliest ([-0-9.e+]+) at (\S*)$")
SPARES = re.compile(r"^clock (\S+) spare pins timed (\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spef", default="", help="extracted parasitics; none means estimated from placement")
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--target-ps", type=float, help="a release's own target on the latest arrival, under the limit")
    parser.add_argument("--tool", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    layout = common.need_file(CHECK, arguments.layout)
    if arguments.spef:
        common.need_file(CHECK, arguments.spef)
    os.environ["CHECK_DEF"] = str(layout)
    os.environ["CHECK_SPEF"] = arguments.spef
    script = pathlib.Path(__file__).with_suffix(".tcl")
    log = pathlib.Path(arguments.work) / "clock_insertion.log"
    status = common.run(CHECK, f"{arguments.tool} {script}", log)

    clocks = {}
    spares = {}
    for line in log.read_text(errors="replace").splitlines():
        match = LINE.match(line.strip())
        if match:
            name, pins, latest, latest_pin, earliest, earliest_pin = match.groups()
            clocks[name] = (int(pins), float(latest), latest_pin, float(earliest))
        match = SPARES.match(line.strip())
        if match:
            spares[match.group(1)] = int(match.group(2))
    if status != 0 or not clocks or set(spares) != set(clocks):
        common.verdict(CHECK, False, f"cannot run: exit {status}, {len(clocks)} clocks and {len(spares)} spare counts read; "
                                     f"log {log}")
    empty = [name for name, (pins, *_) in clocks.items() if pins == 0]
    if empty:
        common.verdict(CHECK, False, f"no register clock pins found on {', '.join(empty)}; log {log}")

    for name, (pins, latest, latest_pin, earliest) in sorted(clocks.items()):
        print(f"{CHECK}: {name}: {pins} pins, latest {latest:.1f} ps at {latest_pin}, skew {latest - earliest:.1f} ps, "
              f"{spares[name]} of them spare flops in use")
    name, (pins, latest, latest_pin, earliest) = max(clocks.items(), key=lambda item: item[1][1])
    skews = ", ".join(f"{clock} {values[1] - values[3]:.1f} ps" for clock, values in sorted(clocks.items()))
    parasitics = f"SPEF {arguments.spef}" if arguments.spef else "parasitics estimated from placement"
    bound = min(arguments.limit_ps, arguments.target_ps or arguments.limit_ps)
    target = f", target {arguments.target_ps:.0f} ps" if arguments.target_ps else ""
    common.verdict(CHECK, latest <= bound,
                   f"latest arrival {latest:.1f} ps ({name}, {latest_pin}), limit {arguments.limit_ps:.0f} ps{target}; "
                   f"skew {skews}; SS, {parasitics}, {layout}")


if __name__ == "__main__":
    main()
