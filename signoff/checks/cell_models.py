#!/usr/bin/env python3
"""Write the kit's cell models under the LVT and SLVT names of the netlist."""

import argparse
import pathlib
import re
import sys

BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.S | re.M)
KIT_SUFFIX = "_ASAP7_75t_R"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's behavioural models")
    parser.add_argument("--suffix", action="append", required=True, help="cell name suffix to write, such as _ASAP7_75t_L")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    kit = pathlib.Path(arguments.kit)
    sources = sorted(kit.glob("asap7sc7p5t_*.v")) + [kit / "empty.v"]
    primitives = {}
    modules = {}
    for source in sources:
        if not source.is_file():
            sys.exit(f"cell_models: {source} is missing")
        for match in BLOCK.finditer(source.read_text()):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            elif name.endswith(KIT_SUFFIX):
                modules.setdefault(name, match.group(0))
    if not modules:
        sys.exit(f"cell_models: no cell models found in {kit}")

    # Copies under each threshold voltage's name
    lines = ["// Written by signoff/checks/cell_models.py from the kit's models; do not edit", "`timescale 1ns/10ps"]
    lines += primitives.values()
    for suffix in arguments.suffix:
        for name, text in modules.items():
            lines.append(text.replace(KIT_SUFFIX, suffix))
    output = pathlib.Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n\n".join(lines) + "\n")
    print(f"cell_models: {len(modules)} cells x {len(arguments.suffix)} suffixes, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
