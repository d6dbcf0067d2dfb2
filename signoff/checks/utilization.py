#!/usr/bin/env python3
"""Utilization of the core: cells, taps and macros over the core area, at each stage given."""

import argparse
import os
import pathlib
import re

import common

CHECK = "utilization"
LINE = re.compile(r"^utilization cells (\d+) cell_um2 (\S+) tap_um2 (\S+) macro_um2 (\S+) core_um2 (\S+) percent (\S+)$")


def measure(tool, layout, work):
    os.environ["CHECK_DB"] = str(layout)
    log = pathlib.Path(work) / f"utilization_{pathlib.Path(layout).name}.log"
    status = common.run(CHECK, f"{tool} {pathlib.Path(__file__).with_suffix('.tcl')}", log)
    for line in log.read_text(errors="replace").splitlines():
        match = LINE.match(line.strip())
        if match and status == 0:
            return float(match.group(6)), int(match.group(1))
    common.verdict(CHECK, False, f"cannot run on {layout}: exit {status}, no utilization line; log {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="layout at the start of placement, judged against the target")
    parser.add_argument("--stages", nargs="*", default=[], help="later layouts, reported")
    parser.add_argument("--target-pct", type=float, required=True)
    parser.add_argument("--tolerance-pct", type=float, required=True)
    parser.add_argument("--tool", required=True, help="command that runs an OpenROAD Tcl script on a database")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    pathlib.Path(arguments.work).mkdir(parents=True, exist_ok=True)
    start = common.need_file(CHECK, arguments.start)
    layouts = [start] + [common.need_file(CHECK, stage) for stage in arguments.stages]
    results = [(layout, *measure(arguments.tool, layout, arguments.work)) for layout in layouts]
    for layout, percent, cells in results:
        print(f"{CHECK}: {layout.name}: {percent:.1f}% ({cells} cells besides taps and macros)")

    start_percent = results[0][1]
    stages = ", ".join(f"{layout.stem} {percent:.1f}%" for layout, percent, _ in results)
    common.verdict(CHECK, abs(start_percent - arguments.target_pct) <= arguments.tolerance_pct,
                   f"{start_percent:.1f}% at the start of placement, target {arguments.target_pct:.0f}% "
                   f"within {arguments.tolerance_pct:.0f} points; by stage: {stages}")


if __name__ == "__main__":
    main()
