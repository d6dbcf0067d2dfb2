#!/usr/bin/env python3
"""Utilization of the core: cells, taps and macros over the core area, at each stage given."""

import argparse
import os
import pathlib
import re

import common

CHECK = "utilization"
LINE = re.compile(r"^utilization cells (\d+) spares (\d+) cell_um2 (\S+) spare_um2 (\S+) tap_um2 (\S+) macro_um2 (\S+) "
                  r"fill_um2 (\S+) core_um2 (\S+) percent (\S+) filled_percent (\S+)$")
FIELDS = ("cells", "spares", "cell_um2", "spare_um2", "tap_um2", "macro_um2", "fill_um2", "core_um2", "percent",
          "filled_percent")


def measure(tool, layout, work):
    """Areas of one layout, as a dictionary of FIELDS."""
    os.environ["CHECK_DB"] = str(layout)
    log = pathlib.Path(work) / f"utilization_{pathlib.Path(layout).name}.log"
    status = common.run(CHECK, f"{tool} {pathlib.Path(__file__).with_suffix('.tcl')}", log)
    for line in log.read_text(errors="replace").splitlines():
        match = LINE.match(line.strip())
        if match and status == 0:
            return dict(zip(FIELDS, (float(value) for value in match.groups())))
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
    results = [(layout, measure(arguments.tool, layout, arguments.work)) for layout in layouts]

    # By stage
    # Fill and decap cells are left out of the figure and shown beside it.
    print(f"{CHECK}: {'stage':<22} {'utilization':>11} {'cells':>7} {'cell um2':>9} {'spares':>6} {'spare um2':>9} "
          f"{'tap um2':>8} {'macro um2':>9} {'fill um2':>9} {'core um2':>9} {'with fill':>9}")
    for layout, figures in results:
        print(f"{CHECK}: {layout.name:<22} {figures['percent']:10.1f}% {figures['cells']:7.0f} "
              f"{figures['cell_um2']:9.1f} {figures['spares']:6.0f} {figures['spare_um2']:9.1f} {figures['tap_um2']:8.1f} "
              f"{figures['macro_um2']:9.1f} {figures['fill_um2']:9.1f} {figures['core_um2']:9.1f} "
              f"{figures['filled_percent']:8.1f}%")

    start_percent = results[0][1]["percent"]
    stages = ", ".join(f"{layout.stem} {figures['percent']:.1f}%" for layout, figures in results)
    common.verdict(CHECK, abs(start_percent - arguments.target_pct) <= arguments.tolerance_pct,
                   f"{start_percent:.1f}% at the start of placement, target {arguments.target_pct:.0f}% "
                   f"within {arguments.tolerance_pct:.0f} points; by stage, cells, taps and macros without fill "
                   f"and decaps: {stages}")


if __name__ == "__main__":
    main()
