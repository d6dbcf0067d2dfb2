#!/usr/bin/env python3
"""Each SRAM macro clocked in the cycles in which it reads or writes, and in no other."""

import argparse
import itertools
import pathlib
import re
import time

import common

CHECK = "macro_clocking"
PINS = ("clk", "ce_in", "we_in")
TIME_UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}


def macros_of(netlist):
    """Macro instances of the netlist: name -> cell."""
    return {name: cell for name, (cell, _) in common.read_netlist(netlist).items() if cell.startswith("fakeram_")}


def miss_reads(netlist, macro, output):
    """Copy of the netlist in which the macro's clock gate is enabled by we_in, so that reads get no edge."""
    text = pathlib.Path(netlist).read_text()
    gate = macro.rsplit(".", 1)[0] + ".u_clock_gate.u_cell"
    statements = {common.plain_name(match.group(2)): match for match in common.INSTANCE.finditer(text)}
    if macro not in statements or gate not in statements:
        common.verdict(CHECK, False, f"cannot plant the fault: no {macro} or no {gate} in {netlist}")
    write_net = dict(common.CONNECTION.findall(statements[macro].group(3))).get("we_in")
    gate_text = statements[gate].group(0)
    changed = re.sub(r"\.ENA\(\s*(\\\S+\s|[^()]*?)\s*\)", lambda _: f".ENA({write_net})", gate_text, count=1)
    if not write_net or changed == gate_text:
        common.verdict(CHECK, False, f"cannot plant the fault: no we_in on {macro} or no ENA on {gate}")
    output.parent.mkdir(parents=True, exist_ok=True)
    start, end = statements[gate].span()
    output.write_text(text[:start] + changed + text[end:])
    print(f"{CHECK}: fault planted: {gate} enabled by {macro}'s we_in net {write_net.strip()}, netlist {output}")
    return output


def simulate(arguments, netlist, work):
    """Run the workload frame on the netlist; return the VCD and the faults of the run itself."""
    vcd = work / "macro_clock.vcd"
    files = work / "macro_clock.f"
    log = work / "macro_clock.log"
    files.write_text("\n".join(arguments.models + [str(netlist)] + arguments.bench) + "\n")
    if vcd.exists():
        vcd.unlink()
    plusargs = ["+window=frame", f"+frame_cycles={arguments.cycles}", f"+vcd={vcd}"] + arguments.plusargs
    started = time.monotonic()
    status = common.run(CHECK, common.simulate(arguments.simulator, files, arguments.top, plusargs), log)
    print(f"{CHECK}: simulation took {time.monotonic() - started:.0f} s, log {log}")
    if status != 0 or not vcd.is_file():
        common.verdict(CHECK, False, f"cannot run: simulation stopped with exit {status} and "
                                     f"{'a' if vcd.is_file() else 'no'} VCD; log {log}")

    faults = []
    result = common.last_word_line(log, "POWER_TB ")
    if result != "POWER_TB PASS":
        faults.append(f"simulation: {result or 'no result line'}")
    period = common.figures(log).get("core_period_ps")
    if period is None or abs(period - arguments.period_ps) > 0.05:
        faults.append(f"simulation ran core_clk at {'no stated period' if period is None else '%.1f ps' % period}, "
                      f"not the grade's {arguments.period_ps:.1f} ps")
    return vcd, faults


def read_vcd(path):
    """Signals by (scope, name) and their value changes in time order: (keys, unit_ps, changes)."""
    keys = {}
    scopes = []
    unit_ps = None
    changes = []
    now = None
    lines = iter(pathlib.Path(path).read_text(errors="replace").splitlines())
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            while "$end" not in words:
                words += next(lines).split()
            match = re.fullmatch(r"(\d+)\s*(fs|ps|ns|us)", " ".join(words[1:words.index("$end")]))
            if not match:
                raise ValueError(f"timescale {line!r}")
            unit_ps = int(match.group(1)) * TIME_UNITS[match.group(2)]
        elif words[0] == "$scope":
            scopes.append(common.plain_name(words[2]))
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            keys.setdefault(words[3], []).append((scopes[-1] if scopes else "", words[4]))
        elif words[0] == "$enddefinitions":
            break
    for line in lines:
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        if line[0] == "#":
            now = int(line[1:])
            continue
        if line[0] in "01xXzZ":
            level, code = line[0].lower(), line[1:]
        elif line[0] in "bB":
            bits, code = line[1:].split()
            level = bits[-1].lower()
        else:
            raise ValueError(f"unparsed line {line!r}")
        if code not in keys or now is None:
            raise ValueError(f"change of an undeclared signal or before any time: {line!r}")
        changes.append((now, code, level))
    if unit_ps is None or now is None:
        raise ValueError("no timescale or no time")
    return keys, unit_ps, changes


class Macro:
    """Counts of one macro over the judged cycles."""

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.reads = 0
        self.writes = 0
        self.edges = 0
        self.idle_edges = 0
        self.missed = 0
        self.unknown = 0
        self.first_write = None
        self.enable = "x"
        self.write = "x"
        self.cycle_edges = 0

    def open(self, enable, write):
        self.enable = enable
        self.write = write
        self.cycle_edges = 0

    def close(self, cycle):
        self.edges += self.cycle_edges
        if self.enable not in "01" or (self.enable == "1" and self.write not in "01"):
            self.unknown += 1
            return
        if self.enable == "0":
            self.idle_edges += self.cycle_edges
            return
        if self.write == "1":
            self.writes += 1
            if self.first_write is None:
                self.first_write = cycle
        else:
            self.reads += 1
        self.missed += self.cycle_edges == 0
        self.idle_edges += max(self.cycle_edges - 1, 0)

    def stray(self):
        self.edges += 1
        self.idle_edges += 1


def analyze(vcd, macros, period_ps):
    """Number of judged core_clk cycles; each macro's counts go into macros."""
    try:
        keys, unit_ps, changes = read_vcd(vcd)
    except (ValueError, IndexError, StopIteration) as error:
        common.verdict(CHECK, False, f"cannot read {vcd}: {error}")

    where = {}
    for code, names in keys.items():
        for name in names:
            where[name] = code
    clocks = [code for (scope, name), code in where.items() if name == "core_clk"]
    missing = [f"{name}.{pin}" for name in macros for pin in PINS if (name, pin) not in where]
    if len(clocks) != 1 or missing:
        common.verdict(CHECK, False, "not in the dump: " + " ".join(
            (["core_clk"] if len(clocks) != 1 else []) + missing))
    clock = clocks[0]
    clocked = {}
    for name, macro in macros.items():
        clocked.setdefault(where[(name, "clk")], []).append(macro)

    # Cycles and their macro edges
    # The netlist runs without delays, so a macro edge has the time of the
    # core_clk edge that causes it. An edge belongs to the cycle whose core_clk
    # edge lies at or up to half a period before it. A cycle is judged once
    # the dump has passed its half period, so the last one of the run is not.
    half = 0.5 * period_ps / unit_ps
    value = {code: "x" for code in keys}
    rise = None
    cycles = 0
    for now, group in itertools.groupby(changes, key=lambda change: change[0]):
        group = list(group)
        levels = [value[clock]] + [level for _, code, level in group if code == clock]
        rises = any(old == "0" and new == "1" for old, new in zip(levels, levels[1:]))
        if rise is not None and (rises or now >= rise + half):
            cycles += 1
            for macro in macros.values():
                macro.close(cycles)
            rise = None

        if rises:
            rise = now
            for name, macro in macros.items():
                macro.open(value[where[(name, "ce_in")]], value[where[(name, "we_in")]])

        for _, code, level in group:
            if value[code] == "0" and level == "1":
                for macro in clocked.get(code, []):
                    if rise is None:
                        macro.stray()
                    else:
                        macro.cycle_edges += 1
            value[code] = level
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", nargs="+", required=True, help="the power testbench and the bench around it")
    parser.add_argument("--top", default="macro_clock_tb")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {plusargs}")
    parser.add_argument("--cycles", type=int, required=True, help="core_clk cycles of the window from the frame start")
    parser.add_argument("--period-ps", type=float, required=True, help="core_clk period of the grade")
    parser.add_argument("--plusargs", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--miss-reads", metavar="MACRO", help="plant a fault: the macro's gate enabled by we_in")
    arguments = parser.parse_args()

    netlist = common.need_file(CHECK, arguments.netlist)
    for path in arguments.models + arguments.bench:
        common.need_file(CHECK, path)
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    if arguments.miss_reads:
        netlist = miss_reads(netlist, arguments.miss_reads, work / "fault" / netlist.name)
    macros = {name: Macro(name, cell) for name, cell in sorted(macros_of(netlist).items())}
    if not macros:
        common.verdict(CHECK, False, f"no SRAM macro in {netlist}")

    vcd, faults = simulate(arguments, netlist, work)
    cycles = analyze(vcd, macros, arguments.period_ps)

    # Table of the macros
    width = max(len(name) for name in macros)
    columns = ("reads", "writes", "edges", "idle edges", "missed", "unknown", "first write")
    print(f"{CHECK}: {cycles} core_clk cycles from the frame start; idle edges are edges without an access, "
          f"missed are accesses without an edge")
    print(f"{CHECK}: {'macro':{width}}  {'cell':15}" + "".join(f"  {column:>11}" for column in columns))
    for name, macro in macros.items():
        counts = (macro.reads, macro.writes, macro.edges, macro.idle_edges, macro.missed, macro.unknown,
                  "none" if macro.first_write is None else macro.first_write)
        print(f"{CHECK}: {name:{width}}  {macro.cell:15}" + "".join(f"  {count:>11}" for count in counts))

    if cycles < arguments.cycles:
        faults.append(f"window of {cycles} cycles, {arguments.cycles} asked")
    for name, macro in macros.items():
        if macro.idle_edges:
            faults.append(f"{name}: {macro.idle_edges} edges without an access")
        if macro.missed:
            faults.append(f"{name}: {macro.missed} accesses without an edge")
        if macro.unknown:
            faults.append(f"{name}: {macro.unknown} cycles with an unknown ce_in or we_in")
        if not macro.reads or not macro.writes:
            faults.append(f"{name}: {macro.reads} reads and {macro.writes} writes in the window")
    for fault in faults:
        print(f"{CHECK}: fault: {fault}")
    if faults:
        common.verdict(CHECK, False, f"{len(faults)} faults over {cycles} cycles of the workload frame; netlist {netlist}")
    common.verdict(CHECK, True, f"{len(macros)} macros clocked in each of their {sum(m.reads for m in macros.values())} "
                                f"reads and {sum(m.writes for m in macros.values())} writes and in no other cycle, "
                                f"over {cycles} cycles of the workload frame; netlist {netlist}")


if __name__ == "__main__":
    main()
