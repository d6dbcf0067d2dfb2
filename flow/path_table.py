#!/usr/bin/env python3
"""Table of the paths that timing_paths.tcl wrote, with what makes up each."""
import argparse
import json
import os
import re
import sys


def ps(seconds):
    return seconds * 1e12


def describe(label, check):
    source = check["source_path"]
    if not source:
        raise ValueError(f"{label}: the path has no points")
    # A port's path has no clock path, so its data time holds the external
    # delay
    launch_path = check.get("source_clock_path") or []
    capture_path = check.get("target_clock_path") or []
    launch = launch_path[-1]["arrival"] if launch_path else 0.0
    capture = capture_path[-1]["arrival"] if capture_path else 0.0
    data = check["data_arrival_time"] - launch

    # Stage delays: a cell from its input pin to its output pin, a wire from
    # an output pin to the next input pin
    cells = []
    wire_delay = 0.0
    wire_length = 0.0
    for before, after in zip(source, source[1:]):
        step = after["arrival"] - before["arrival"]
        if before["instance"] == after["instance"]:
            cells.append((step, after["cell"]))
        else:
            wire_delay += step
            wire_length += abs(after["x"] - before["x"]) + abs(after["y"] - before["y"])
    largest = max(cells, default=(0.0, "-"))
    return {
        "label": label,
        "slack": ps(check["slack"]),
        "start": check["startpoint"],
        "end": check["endpoint"],
        "launch": ps(launch),
        "data": ps(data),
        "capture": ps(capture),
        "cells": len(cells),
        "largest": f"{ps(largest[0]):.1f} {largest[1]}",
        "wire": ps(wire_delay),
        "length": wire_length * 1e6,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    print(f"{'mode':<6} {'corner':<6} {'path':<24} {'slack':>7} {'launch':>7} {'data':>7} {'capture':>7} {'cells':>5} {'largest cell':>24} "
          f"{'wire':>6} {'um':>6}  start -> end")
    for name in arguments.reports:
        match = re.fullmatch(r"6_paths_([a-z]+)_([a-z]+)\.json", os.path.basename(name))
        if not match:
            sys.exit(f"{name}: not a report of timing_paths.tcl")
        mode, corner = match.groups()
        with open(name) as file:
            paths = json.load(file)
        if not paths:
            sys.exit(f"{name}: no paths")
        for entry in paths:
            checks = entry["report"].get("checks", [])
            if len(checks) != 1:
                sys.exit(f"{name}: {entry['label']} has {len(checks)} paths, not one")
            row = describe(entry["label"], checks[0])
            print(f"{mode:<6} {corner:<6} {row['label']:<24} {row['slack']:7.1f} {row['launch']:7.1f} {row['data']:7.1f} {row['capture']:7.1f} "
                  f"{row['cells']:5d} {row['largest']:>24} {row['wire']:6.1f} {row['length']:6.0f}  "
                  f"{row['start']} -> {row['end']}")


if __name__ == "__main__":
    main()
