#!/usr/bin/env python3
"""Stream the routed DEF to GDS, with the kit's cell layouts as instances."""

import argparse
import re
import sys

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--black-boxes", default="^$", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = arguments()

    # Reader set-up
    # The technology file's LEF paths are relative to its own folder, so the
    # LEF files are given by their full paths here, or every via would be lost.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cell layouts
    # Each cell that the DEF places is replaced by the kit's drawing of it.
    # Macros without a drawing stay empty, as black boxes.
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - layout.dbu) > 1e-9:
            sys.exit(f"stream_gds: {path} has a unit of {library.dbu} um, the DEF {layout.dbu} um")
        libraries.append(library)

    masters = set()
    for path in args.lef[1:]:
        with open(path) as lef:
            masters.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    black_boxes = re.compile(args.black_boxes)
    placed = {instance.cell_index for instance in top.each_inst()}
    missing, boxes, merged = [], [], 0
    for index in sorted(placed):
        cell = layout.cell(index)
        if cell.name not in masters:
            continue
        source = next((library.cell(cell.name) for library in libraries if library.has_cell(cell.name)), None)
        if source is None:
            if black_boxes.search(cell.name):
                cell.clear()
                boxes.append(cell.name)
            else:
                missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        merged += 1
    if missing:
        sys.exit(f"stream_gds: no layout for {len(missing)} cells: {', '.join(missing[:10])}")

    # Pins
    # Port shapes come in on the pin datatype alone, and the kit's DRC deck
    # reads drawn metal, so each is copied to the drawing datatype too.
    with open(args.tech) as tech:
        pins = {tuple(map(int, pair)) for pair in re.findall(r"'\w+\.PIN : (\d+)/(\d+)'", tech.read())}
    pin_layers = [(index, info) for index, info in ((i, layout.get_info(i)) for i in layout.layer_indexes())
                  if (info.layer, info.datatype) in pins and not top.shapes(index).is_empty()]
    for index, info in pin_layers:
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(index))

    layout.write(args.out)
    print(f"stream_gds: {merged} cells from the kit, black boxes {', '.join(boxes) or 'none'}, "
          f"{sum(1 for _ in top.each_inst())} instances, {len(pin_layers)} pin layers copied to drawing")


if __name__ == "__main__":
    main()
