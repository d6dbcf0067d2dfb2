#!/usr/bin/env python3
"""Idle power against full-load power of the standard cells, and full-load power with the macros, from simulation activity."""

import argparse
import json
import os
import pathlib
import re

import common

CHECK = "idle_power"
GROUPS = ("Sequential", "Combinational", "Clock")


def simulate(arguments):
    """Activity of one window of the power testbench, as a VCD."""
    netlist = common.need_file(CHECK, arguments.netlist)
    for model in arguments.models:
        common.need_file(CHECK, model)
    vcd = pathlib.Path(arguments.vcd)
    vcd.parent.mkdir(parents=True, exist_ok=True)
    files = vcd.with_suffix(".f")
    files.write_text("\n".join(arguments.models + [str(netlist), arguments.bench]) + "\n")
    log = vcd.with_suffix(".log")
    plusargs = [f"+window={arguments.window}", f"+vcd={vcd}"] + arguments.plusargs
    if vcd.exists():
        vcd.unlink()
    status = common.run(CHECK, common.simulate(arguments.simulator, files, "power_tb", plusargs), log)
    result = common.last_word_line(log, "POWER_TB ")
    if status != 0 or result != "POWER_TB PASS" or not vcd.is_file():
        common.verdict(CHECK, False, f"{arguments.window} simulation: {result or 'no result'} (exit {status}); log {log}")
    values = common.figures(log)
    period = values.get("core_period_ps")
    print(f"{CHECK}: {arguments.window} window simulated with a core_clk period of "
          f"{'none' if period is None else '%.1f ps' % period}")
    if period is None or abs(period - arguments.period_ps) > 0.05:
        common.verdict(CHECK, False, f"{arguments.window} simulation ran core_clk at "
                                     f"{'no stated period' if period is None else '%.1f ps' % period}, "
                                     f"not the grade's {arguments.period_ps:.1f} ps; log {log}")
    print(f"{CHECK}: {arguments.window} window {values.get(arguments.window + '_from_ns', 0):.0f} to "
          f"{values.get(arguments.window + '_to_ns', 0):.0f} ns, {vcd}")


def analyze(arguments, window, vcd):
    """Standard-cell power of one window: (mW, annotated share, groups)."""
    work = pathlib.Path(arguments.work)
    report = work / f"power_{window}.json"
    log = work / f"power_{window}.log"
    if report.exists():
        report.unlink()
    os.environ.update(CHECK_DEF=str(arguments.layout), CHECK_SPEF=arguments.spef, POWER_VCD=str(vcd),
                      POWER_SCOPE=arguments.scope, POWER_JSON=str(report))
    status = common.run(CHECK, f"{arguments.tool} {pathlib.Path(__file__).with_name('power.tcl')}", log)
    text = log.read_text(errors="replace")
    annotated = re.search(r"Annotated (\d+) pin activities", text)
    pins = re.search(r"^power pins (\d+)$", text, re.M)
    if status != 0 or not report.is_file() or not annotated or not pins:
        common.verdict(CHECK, False, f"cannot run the {window} power analysis: exit {status}; log {log}")
    try:
        groups = json.loads(report.read_text())
        cells = sum(groups[group]["total"] for group in GROUPS) * 1e3
        macros = groups["Macro"]["total"] * 1e3
    except (ValueError, KeyError) as error:
        common.verdict(CHECK, False, f"cannot read {report}: {error}")
    share = int(annotated.group(1)) / int(pins.group(1))
    parts = ", ".join("%s %.3f" % (group.lower(), groups[group]["total"] * 1e3) for group in GROUPS)
    print(f"{CHECK}: {window}: standard cells {cells:.3f} mW ({parts}), "
          f"macros {macros:.3f} mW not counted, activity on {100 * share:.1f}% of pins")
    return cells, macros, share


def judge(arguments):
    common.need_file(CHECK, arguments.layout)
    if arguments.spef:
        common.need_file(CHECK, arguments.spef)
    idle_vcd = common.need_file(CHECK, arguments.idle_vcd)
    load_vcd = common.need_file(CHECK, arguments.load_vcd)
    pathlib.Path(arguments.work).mkdir(parents=True, exist_ok=True)

    idle, _, idle_share = analyze(arguments, "idle", idle_vcd)
    load, load_macros, load_share = analyze(arguments, "load", load_vcd)
    low = min(idle_share, load_share)
    if low < arguments.min_annotated:
        common.verdict(CHECK, False, f"activity reaches only {100 * low:.1f}% of the pins, "
                                     f"{100 * arguments.min_annotated:.0f}% needed")
    if load <= 0 or load_macros <= 0:
        common.verdict(CHECK, False, f"full-load power reads {load:.3f} mW in the standard cells "
                                     f"and {load_macros:.3f} mW in the macros")
    ratio = 100.0 * idle / load
    block = load + load_macros
    print(f"{CHECK}: full load: block {block:.3f} mW (standard cells {load:.3f}, macros {load_macros:.3f}), "
          f"limits {arguments.block_max_mw} and {arguments.cells_max_mw} mW")
    stage = "" if arguments.spef else ", an estimate on the placed layout with parasitics from placement"
    passed = ratio <= arguments.limit_pct and load <= arguments.cells_max_mw and block <= arguments.block_max_mw
    common.verdict(CHECK, passed,
                   f"idle {idle:.3f} mW is {ratio:.1f}% of full load {load:.3f} mW, limit {arguments.limit_pct:.0f}%; "
                   f"full load {load:.3f} mW in the standard cells (limit {arguments.cells_max_mw}) and "
                   f"{block:.3f} mW with the macros (limit {arguments.block_max_mw}); "
                   f"typical corner{stage}; activity of {arguments.netlist} on {arguments.layout}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    simulation = commands.add_parser("simulate")
    simulation.add_argument("--window", choices=("idle", "load"), required=True)
    simulation.add_argument("--netlist", required=True)
    simulation.add_argument("--bench", required=True)
    simulation.add_argument("--models", nargs="+", required=True)
    simulation.add_argument("--simulator", required=True, help="command with {files}, {top} and {plusargs}")
    simulation.add_argument("--vcd", required=True)
    simulation.add_argument("--plusargs", nargs="*", default=[])
    simulation.add_argument("--period-ps", type=float, required=True, help="core_clk period of the grade")

    analysis = commands.add_parser("judge")
    analysis.add_argument("--def", dest="layout", required=True)
    analysis.add_argument("--netlist", required=True, help="the netlist that was simulated, for the record")
    analysis.add_argument("--spef", default="")
    analysis.add_argument("--idle-vcd", required=True)
    analysis.add_argument("--load-vcd", required=True)
    analysis.add_argument("--scope", default="power_tb/dut")
    analysis.add_argument("--limit-pct", type=float, required=True)
    analysis.add_argument("--cells-max-mw", type=float, required=True, help="standard cells at full load")
    analysis.add_argument("--block-max-mw", type=float, required=True, help="standard cells and macros at full load")
    analysis.add_argument("--min-annotated", type=float, default=0.95)
    analysis.add_argument("--tool", required=True, help="command that runs an OpenROAD Tcl script")
    analysis.add_argument("--work", required=True)

    arguments = parser.parse_args()
    if arguments.command == "simulate":
        simulate(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()
