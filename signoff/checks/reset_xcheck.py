#!/usr/bin/env python3
"""Four-state RTL simulation: no control output is unknown once each reset has acted."""

import argparse
import pathlib

import common

CHECK = "reset_xcheck"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {plusargs}")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    sources = arguments.rtl + arguments.models + [arguments.bench]
    for source in sources:
        common.need_file(CHECK, source)
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    files = work / "reset.f"
    files.write_text("\n".join(sources) + "\n")
    log = work / "reset.log"
    status = common.run(CHECK, common.simulate(arguments.simulator, files, "reset_tb", []), log)

    result = common.last_word_line(log, "RESET_TB ")
    summary = common.last_word_line(log, "reset_tb: ") or ""
    lines = log.read_text(errors="replace").splitlines()
    first = next((line for line in lines if line.startswith("ERROR ")), "")
    rtl = pathlib.Path(arguments.rtl[0]).parent
    if status != 0 or result != "RESET_TB PASS":
        common.verdict(CHECK, False, f"{result or 'no result'} (exit {status}) on the RTL in {rtl}; "
                                     f"{first or 'no bench error line'}; log {log}")
    common.verdict(CHECK, True, f"control outputs known from the third edge of every reset on, "
                                f"{summary.removeprefix('reset_tb: ')}; RTL in {rtl}")


if __name__ == "__main__":
    main()
