#!/usr/bin/env python3
"""Port slacks of the timing views against the block's own, and a wrapper for the views."""
import argparse
import pathlib
import re
import sys


def wrapper(arguments):
    text = pathlib.Path(arguments.netlist).read_text()
    module = re.search(rf"module\s+{arguments.top}\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not module:
        sys.exit(f"{arguments.netlist}: no module {arguments.top}")
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", module.group(2), re.M)
    names = [name for _, _, name in ports]
    if sorted(names) != sorted(name.strip() for name in module.group(1).split(",")):
        sys.exit(f"{arguments.netlist}: the port declarations of {arguments.top} do not match its port list")
    lines = [f"module {arguments.top}_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width.strip()} {name};".replace("  ;", ";") for direction, width, name in ports]
    lines.append(f"  {arguments.top} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"{path}:{number}: not a port line: {line}")
        slacks[fields[0]] = fields[1:]
    if not slacks:
        sys.exit(f"{path}: no ports")
    return slacks


def compare(arguments):
    block = read_slacks(arguments.block)
    model = read_slacks(arguments.model)
    if set(block) != set(model):
        sys.exit(f"compare: the port lists differ: {sorted(set(block) ^ set(model))[:5]}")
    faults = []
    lines = []
    for index, check in enumerate(("setup", "hold")):
        differences = []
        for port in sorted(block):
            own, view = block[port][index], model[port][index]
            if "none" in (own, view):
                if own != view:
                    faults.append(f"{check} {port}: block {own}, view {view}")
                continue
            difference = float(view) - float(own)
            differences.append((difference, port, own, view))
            if difference > arguments.tolerance_ps:
                faults.append(f"{check} {port}: the view reads {difference:+.1f} ps more slack ({view} against {own})")
        if not differences:
            sys.exit(f"compare: no {check} path through any port")
        low = min(differences)
        high = max(differences)
        mean = sum(item[0] for item in differences) / len(differences)
        lines.append(f"{check:<6} {len(differences):4d} ports  view minus block: mean {mean:+6.1f} ps, "
                     f"from {low[0]:+6.1f} ps ({low[1]}) to {high[0]:+6.1f} ps ({high[1]})")
    print("\n".join(lines))
    for fault in faults:
        print(fault)
    verdict = "PASS" if not faults else "FAIL"
    print(f"{verdict}: the view is optimistic by more than {arguments.tolerance_ps} ps at {len(faults)} ports"
          if faults else f"{verdict}: the view is nowhere optimistic by more than {arguments.tolerance_ps} ps")
    sys.exit(0 if not faults else 1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("wrapper")
    making.add_argument("--netlist", required=True)
    making.add_argument("--top", required=True)
    making.add_argument("--output", required=True)
    comparing = commands.add_parser("compare")
    comparing.add_argument("--block", required=True)
    comparing.add_argument("--model", required=True)
    comparing.add_argument("--tolerance-ps", type=float, default=1.0)
    arguments = parser.parse_args()
    wrapper(arguments) if arguments.command == "wrapper" else compare(arguments)


if __name__ == "__main__":
    main()
