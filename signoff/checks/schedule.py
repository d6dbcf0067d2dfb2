#!/usr/bin/env python3
"""Bench runs of the RTL against a reference commit's, alike in result, core_clk cycles and transfers."""

import argparse
import concurrent.futures
import itertools
import json
import os
import pathlib
import queue
import re
import shutil
import signal
import subprocess
import time

import common

CHECK = "schedule"
COUNTS = ("cycles", "left presented", "left taken", "right presented", "right taken", "read addresses")
MONITOR_LINE = re.compile(r"^transfers: (\d+) core_clk cycles, left (\d+) presented (\d+) taken, "
                          r"right (\d+) presented (\d+) taken, (\d+) read addresses$", re.M)


def reference_sources(base, repository, folder, patches):
    """The reference commit's RTL and macro models, unpacked into folder, with patches applied."""
    found = subprocess.run(["git", "rev-parse", "--verify", "--short=7", f"{base}^{{commit}}"], cwd=repository,
                           capture_output=True, text=True)
    if found.returncode != 0:
        common.verdict(CHECK, False, f"cannot run: no commit {base} in {repository}")
    commit = found.stdout.strip()

    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    archive = subprocess.run(f"git archive {commit} rtl sim | tar -x -C {folder}", shell=True, cwd=repository,
                             capture_output=True, text=True)
    rtl = sorted((folder / "rtl").glob("*.sv"))
    if archive.returncode != 0 or not rtl:
        common.verdict(CHECK, False, f"cannot run: no RTL unpacked from {commit} ({archive.stderr.strip()})")
    for path in patches:
        applied = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(folder), "-i", str(path)],
                                 capture_output=True, text=True)
        if applied.returncode != 0:
            common.verdict(CHECK, False, f"cannot run: {path} does not apply to {commit}'s RTL "
                                         f"({(applied.stdout + applied.stderr).strip()})")
        print(f"{CHECK}: {path.name} applied to {commit}'s RTL")
    return commit, rtl + sorted((folder / "sim").glob("*.sv"))


def run_name(index, plusargs):
    words = [word.lstrip("+").replace("=", "_") for word in plusargs.split()]
    return f"{index:02d}_" + "_".join(words)


def simulate(command, log, cwd, timeout, cores):
    """Run one simulation on a core of its own; return its exit status, or None on a time-out."""
    # The simulator spreads one run over several threads, so each run is held
    # to a single core and the job count stays the number of cores taken.
    core = cores.get()
    try:
        os.sched_setaffinity(0, {core})
        with open(log, "w") as stream:
            process = subprocess.Popen(command, shell=True, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT,
                                       start_new_session=True)
            try:
                return process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                return None
    finally:
        cores.put(core)


def outcome(log, status):
    """One simulation's problem or None, and the monitor's counts."""
    if status is None:
        return "timed out", None
    if not log.is_file():
        return "no simulation log", None
    bench = common.last_word_line(log, "BENCH ")
    monitor = MONITOR_LINE.search(log.read_text(errors="replace"))
    if bench is None:
        return f"did not finish (exit {status}, no BENCH line)", None
    if monitor is None:
        return f"no cycle count from the monitor (exit {status}, {bench})", None
    counts = dict(zip(COUNTS, (int(value) for value in monitor.groups())))
    if status != 0 or bench != "BENCH PASS":
        return f"{bench} (exit {status})", counts
    return None, counts


def first_difference(reference, candidate):
    """Line number and both lines where two transfer logs first part, or None."""
    with open(reference) as one, open(candidate) as other:
        for number, (was, now) in enumerate(itertools.zip_longest(one, other), 1):
            if was != now:
                return number, (was or "end of log").strip(), (now or "end of log").strip()
    return None


def line_count(path):
    with open(path) as stream:
        return sum(1 for _ in stream)


def pair(reference, candidate, key):
    """A figure of both sides, once if they agree."""
    was = "-" if reference is None else str(reference[key])
    now = "-" if candidate is None else str(candidate[key])
    return now if was == now else f"{was}/{now}"


def compare(name, folders, commit, statuses):
    """Problems of one run, its row of the table and the transfer lines it matched."""
    problems = []
    counts = {}
    for side, label in (("reference", commit), ("candidate", "this RTL")):
        problem, counts[side] = outcome(folders[side] / "sim.log", statuses[side])
        if problem:
            problems.append(f"{label} {problem}")
    reference, candidate = counts["reference"], counts["candidate"]
    if reference and candidate:
        if reference["cycles"] != candidate["cycles"]:
            problems.append(f"{candidate['cycles']} core_clk cycles now, {reference['cycles']} at {commit}")
        changed = [f"{key} {candidate[key]} ({reference[key]} at {commit})" for key in COUNTS[1:]
                   if candidate[key] != reference[key]]
        if changed:
            problems.append(", ".join(changed))

    logs = [folders[side] / "transfers.txt" for side in ("reference", "candidate")]
    missing = [str(path) for path in logs if not path.is_file()]
    sizes = ["-", "-"]
    matched = 0
    if missing:
        problems.append(f"no transfer log {' '.join(missing)}")
        state = "missing"
    else:
        sizes = [line_count(path) for path in logs]
        difference = first_difference(*logs)
        if difference:
            number, was, now = difference
            problems.append(f"transfers differ at line {number}: '{now}' now, '{was}' at {commit}")
            state = f"differ at line {number}"
        else:
            matched = sizes[0]
            state = "alike"

    cycles = [("-" if side is None else side["cycles"]) for side in (reference, candidate)]
    row = [name, *cycles, pair(reference, candidate, "left taken"), pair(reference, candidate, "right taken"),
           pair(reference, candidate, "read addresses"), *sizes, state]
    return problems, row, matched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json with the bench's files and runs")
    parser.add_argument("--base", required=True, help="commit of the reference RTL")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--monitor", required=True)
    parser.add_argument("--reference-patch", nargs="*", default=[], help="changes of the reference RTL that "
                        "the bench requires")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {plusargs}")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout-s", type=int, default=900, help="for each simulation")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    started = time.monotonic()

    # Bench and sources
    design_path = common.need_file(CHECK, arguments.design).resolve()
    root = design_path.parent
    bench = json.loads(design_path.read_text())["bench"]
    runs = bench["plusargs"]
    if not runs:
        common.verdict(CHECK, False, f"cannot run: no bench runs in {design_path}")
    bench_files = [common.need_file(CHECK, root / name).resolve() for name in bench["files"]]
    monitor = common.need_file(CHECK, arguments.monitor).resolve()
    candidate = [common.need_file(CHECK, name).resolve() for name in arguments.rtl + arguments.models]
    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    patches = [common.need_file(CHECK, name).resolve() for name in arguments.reference_patch]
    commit, reference = reference_sources(arguments.base, root, work / "reference_sources", patches)

    sides = {"reference": reference, "candidate": candidate}
    for side, sources in sides.items():
        (work / side).mkdir(exist_ok=True)
        (work / side / "files.f").write_text("\n".join(str(path) for path in sources + bench_files + [monitor]) + "\n")

    # Simulations
    cores = queue.Queue()
    allowed = sorted(os.sched_getaffinity(0))
    jobs = max(1, min(arguments.jobs, len(allowed)))
    for core in allowed[-jobs:]:
        cores.put(core)
    names = [run_name(index, plusargs) for index, plusargs in enumerate(runs)]
    tasks = {}
    print(f"{CHECK}: {len(runs)} bench runs of this RTL and of {commit}'s, at most {jobs} simulations at once")
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for name, plusargs in zip(names, runs):
            for side in sides:
                folder = work / side / name
                folder.mkdir(exist_ok=True)
                transfers = folder / "transfers.txt"
                transfers.unlink(missing_ok=True)
                words = plusargs.split() + [f"+period_ns={arguments.period_ns}", f"+transfers_log={transfers}"]
                command = common.simulate(arguments.simulator, work / side / "files.f", bench["top"], words)
                if not tasks:
                    print(f"{CHECK}: {command}")
                tasks[side, name] = pool.submit(simulate, command, folder / "sim.log", root, arguments.timeout_s, cores)
    statuses = {key: task.result() for key, task in tasks.items()}

    # Comparison
    # Figures that differ are shown as the reference's, then this RTL's.
    layout = "{:<30} {:>9} {:>9} {:>11} {:>11} {:>9} {:>9} {:>9}  {}"
    print(f"{CHECK}: " + layout.format("run", "cycles", "cycles", "left", "right", "read", "transfers", "transfers",
                                       "transfer"))
    print(f"{CHECK}: " + layout.format("", commit, "now", "taken", "taken", "addresses", commit, "now", "logs"))
    faults = []
    matched = 0
    for name in names:
        folders = {side: work / side / name for side in sides}
        problems, row, lines = compare(name, folders, commit, {side: statuses[side, name] for side in sides})
        matched += lines
        print(f"{CHECK}: " + layout.format(*row))
        for problem in problems:
            print(f"{CHECK}:     {problem}")
        if problems:
            faults.append(f"{name}: " + "; ".join(problems))

    seconds = time.monotonic() - started
    print(f"{CHECK}: logs in {work}")
    if faults:
        common.verdict(CHECK, False, f"{len(faults)} of {len(names)} runs differ from {commit}, first {faults[0]}; "
                                     f"{seconds:.0f} s wall time")
    common.verdict(CHECK, True, f"{len(names)} runs alike with {commit} in result, core_clk cycles and "
                                f"{matched} transfer lines at {arguments.period_ns} ns; {seconds:.0f} s wall time")


if __name__ == "__main__":
    main()
