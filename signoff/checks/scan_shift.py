#!/usr/bin/env python3
"""Scan shift simulation through every chain of a layout netlist."""

import argparse
import collections
import pathlib
import re

import common

CHECK = "scan_shift"
CHAINS = 8
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


def inversions(instances, loads, start_net):
    """Inverters between start_net and the next SI pin or scan output, through buffers."""
    nets = [(start_net, 0)]
    seen = set()
    while nets:
        net, count = nets.pop(0)
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            return count
        for name, pin in loads.get(net, []):
            cell, connections = instances[name]
            if pin == "SI":
                return count
            if BUFFER.match(cell) or INVERTER.match(cell):
                output = connections.get("Y")
                if output:
                    nets.append((output, count + bool(INVERTER.match(cell))))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order: one 'CHAIN FLOP' line per flop")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {plusargs}")
    parser.add_argument("--spare-prefix", required=True, help="name prefix of spare cells, which are on no chain")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    netlist = common.need_file(CHECK, arguments.netlist)
    chain_file = common.need_file(CHECK, arguments.chains)
    for model in arguments.models:
        common.need_file(CHECK, model)
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Chain order
    chains = collections.defaultdict(list)
    for number, line in enumerate(chain_file.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2 or not words[0].isdigit():
            common.verdict(CHECK, False, f"cannot read line {number} of {chain_file}: {line!r}")
        chains[int(words[0])].append(common.plain_name(words[1]))
    if sorted(chains) != list(range(CHAINS)):
        common.verdict(CHECK, False, f"{chain_file} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")

    # Netlist against the chain order
    instances = common.read_netlist(netlist)
    loads = collections.defaultdict(list)
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if pin not in ("Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"):
                loads[net].append((name, pin))
    # Spare flops come in after stitching and have every input tied, so they
    # are on no chain and stay out of the count. A spare flop that a
    # metal-only change clocks is used, and must be on a chain like any other.
    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}
    spare_flops = {name for name in scan_flops
                   if name.startswith(arguments.spare_prefix)
                   and instances[name][1].get("CLK", "").startswith(arguments.spare_prefix)}
    used_spares = {name for name in scan_flops if name.startswith(arguments.spare_prefix)} - spare_flops
    scan_flops -= spare_flops
    listed = [name for chain in chains.values() for name in chain]
    missing = [name for name in listed if name not in scan_flops]
    if missing:
        common.verdict(CHECK, False, f"{len(missing)} flops of the chain order are no scan flops of the netlist, first {missing[0]}")
    if len(set(listed)) != len(scan_flops):
        common.verdict(CHECK, False, f"{len(set(listed))} flops on chains, {len(scan_flops)} scan flops in the netlist")

    # Expected polarity
    # Every scan flop shifts through its inverting output QN, and inverters
    # that the layout put on a shift net add to that.
    plusargs = []
    for chain in range(CHAINS):
        count = inversions(instances, loads, f"scan_in[{chain}]")
        for name in chains[chain]:
            count += 1 + inversions(instances, loads, instances[name][1].get("QN", ""))
        plusargs += [f"+length{chain}={len(chains[chain])}", f"+inverted{chain}={count % 2}"]

    # Simulation
    files = work / "scan.f"
    files.write_text("\n".join(arguments.models + [str(netlist), arguments.bench]) + "\n")
    log = work / "scan.log"
    status = common.run(CHECK, common.simulate(arguments.simulator, files, "scan_tb", plusargs), log)
    result = common.last_word_line(log, "SCAN_TB ")
    lengths = ", ".join(str(len(chains[chain])) for chain in range(CHAINS))
    if status != 0 or result != "SCAN_TB PASS":
        errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("ERROR chain")]
        first = f", first: {errors[0]}" if errors else ""
        common.verdict(CHECK, False, f"{result or 'no result'} (exit {status}) on {netlist}, chains of {lengths} flops{first}; log {log}")
    common.verdict(CHECK, True, f"8 chains of {lengths} flops ({len(listed)} in all) shift a 128-bit pattern through on {netlist}; "
                                f"{len(spare_flops)} spare flops on no chain, {len(used_spares)} used spare flops on chains")


if __name__ == "__main__":
    main()
