#!/usr/bin/env python3
"""Workload throughput with the memory answering after a given number of cycles."""

import argparse
import pathlib
import re

import common

CHECK = "throughput"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--latency", type=int, required=True, help="read latency in core_clk cycles")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--min", type=float, required=True, help="pixels per eye in 1,000 cycles")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {plusargs}")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    sources = arguments.rtl + arguments.models + arguments.bench
    for source in sources:
        common.need_file(CHECK, source)
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    files = work / "throughput.f"
    files.write_text("\n".join(sources) + "\n")
    log = work / f"workload_{arguments.latency}.log"
    plusargs = ["+test=workload", f"+read_latency={arguments.latency}", f"+period_ns={arguments.period_ns}"]
    status = common.run(CHECK, common.simulate(arguments.simulator, files, "hamilton_wrp_tb", plusargs), log)

    text = log.read_text(errors="replace")
    result = common.last_word_line(log, "BENCH ")
    values = common.figures(log)
    applied = re.search(r"^read_latency: every burst of the workload answers (\d+) cycles", text, re.M)
    beats = re.search(r"^read_latency: (\d+) read beats returned", text, re.M)
    rate = values.get("eye_mpix_per_s")
    cycles = values.get("cycles")
    if not applied or int(applied.group(1)) != arguments.latency:
        common.verdict(CHECK, False, f"the memory's latency of {arguments.latency} cycles was not applied; log {log}")
    if rate is None or cycles is None:
        common.verdict(CHECK, False, f"no throughput figure (exit {status}, {result or 'no result'}); log {log}")
    figure = (f"{rate:.1f} pixels per eye in 1,000 cycles over {cycles:.0f} cycles, "
              f"{rate / arguments.period_ns:.1f} Mpx/s at {arguments.period_ns} ns, read latency "
              f"{arguments.latency} cycles ({arguments.latency * arguments.period_ns:.0f} ns)")
    if beats:
        # 16 bytes a beat, over the cycles from frame start to the last pixel
        bandwidth = int(beats.group(1)) * 16 / (cycles * arguments.period_ns)
        figure += f", {beats.group(1)} read beats, {bandwidth:.2f} GB/s on average"
    if status != 0 or result != "BENCH PASS":
        common.verdict(CHECK, False, f"{result or 'no result'} (exit {status}) with {figure}; log {log}")
    common.verdict(CHECK, rate >= arguments.min, f"{figure}, at least {arguments.min:.0f} needed")


if __name__ == "__main__":
    main()
