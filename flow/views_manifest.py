#!/usr/bin/env python3
"""Manifest of the hand-off views: each file with its size, digest and source."""
import argparse
import hashlib
import pathlib
import sys

SOURCES = {
    ".gds": "GDS merge of the routed DEF with the kit's cell layouts (make gds)",
    ".lef": "abstract of the final database (flow/views.tcl)",
    ".v": "netlist of the final database, fill and decap left out (flow/views.tcl)",
    "_func.sdc": "functional constraints behind the final clock tree (flow/views_sdc.tcl)",
    "_shift.sdc": "scan shift constraints behind the final clock tree (flow/views_sdc.tcl)",
    "_func_undriven.sdc": "functional constraints without driving cells, read by the timing views",
    "_slow.lib": "timing model at SS, written with the slow corner alone (flow/views_timing.tcl)",
    "_fast.lib": "timing model at FF, written with the fast corner alone (flow/views_timing.tcl)",
    "_slow.spef": "parasitics extracted for the slow corner (flow/views_timing.tcl)",
    "_fast.spef": "parasitics extracted for the fast corner (flow/views_timing.tcl)",
    "_activity_load.vcd.gz": "full-load window of the throughput workload on the routed netlist, as the power analysis read it",
    "_activity_idle.vcd.gz": "idle window, block enabled and no frame, on the routed netlist, as the power analysis read it",
    "_power_load.rpt": "power of the whole block in the full-load window, TT (flow/views_power.tcl)",
    "_power_idle.rpt": "power of the whole block in the idle window, TT (flow/views_power.tcl)",
}


def source_of(name, top):
    for suffix in sorted(SOURCES, key=len, reverse=True):
        if name == top + suffix:
            return SOURCES[suffix]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.views)
    output = pathlib.Path(arguments.output)
    rows = []
    for path in sorted(folder.iterdir()):
        if path == output or not path.is_file():
            continue
        source = source_of(path.name, arguments.top)
        if source is None:
            sys.exit(f"manifest: {path.name} is not a known view")
        digest = hashlib.sha256(path.read_bytes()).hexdigest()[:16]
        rows.append(f"{path.name:<36} {path.stat().st_size:>12} {digest}  {source}")
    missing = [arguments.top + suffix for suffix in SOURCES if not (folder / (arguments.top + suffix)).is_file()]
    if missing:
        sys.exit(f"manifest: views missing: {', '.join(missing)}")

    lines = [f"Hamilton-WRP hand-off views, built by run {arguments.run} from commit {arguments.commit}", "",
             f"{'file':<36} {'bytes':>12} sha256 (first 16)  source"] + rows
    output.write_text("\n".join(lines) + "\n")
    print(output.read_text(), end="")


if __name__ == "__main__":
    main()
