#!/usr/bin/env python3
"""Write design.json of the patched copy, with its sources and cases under the copy's folder."""

import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=pathlib.Path, required=True)
    parser.add_argument("--copy", required=True, help="the copy's folder, relative to the project's root")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    copy = arguments.copy.rstrip("/")

    def moved(path):
        if not (pathlib.Path(copy) / path).exists():
            raise SystemExit(f"copy_design: {copy}/{path} is missing")
        return f"{copy}/{path}"

    # RTL, model, bench and cases come from the copy; the specification,
    # constraints and flow stay the project's own
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]
    case_root = moved("tests/cases")
    bench["plusargs"] = [f"{plusargs} +case_root={case_root}" for plusargs in bench["plusargs"]]

    arguments.output.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
