#!/usr/bin/env python3
"""Run each own check as its make target and sum up; any failure fails the run."""

import argparse
import pathlib
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--make", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("checks", nargs="+")
    arguments = parser.parse_args()

    logs = pathlib.Path(arguments.logs)
    logs.mkdir(parents=True, exist_ok=True)
    results = {}
    for check in arguments.checks:
        log = logs / f"{check}.log"
        with open(log, "w") as stream:
            status = subprocess.run(f"{arguments.make} own_{check}", shell=True, stdout=stream,
                                    stderr=subprocess.STDOUT).returncode
        lines = log.read_text(errors="replace").splitlines()
        verdicts = [line for line in lines if re.match(rf"{check}: (PASS|FAIL) ", line)]
        if verdicts and status == 0 and verdicts[-1].startswith(f"{check}: PASS"):
            line = verdicts[-1]
        elif verdicts and verdicts[-1].startswith(f"{check}: FAIL"):
            line = verdicts[-1]
        else:
            line = f"{check}: FAIL cannot run: make own_{check} stopped with exit {status}, no result line"
        results[check] = line.startswith(f"{check}: PASS")
        print(f"{line}\n    log {log}", flush=True)

    failed = [check for check, passed in results.items() if not passed]
    print(f"own_checks: {len(results) - len(failed)} of {len(results)} pass" + (f", failed: {' '.join(failed)}" if failed else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
