#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--design", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--cells", action="append", default=[], help="GDS files of the cells and blocks")
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty (regular expression)")
    args = parser.parse_args()

    # read the DEF with the kit's layer map and absolute LEF paths
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.design)
    if top is None:
        sys.exit(f"stream_gds: no cell {args.design} in {args.def_file}")

    # replace the LEF views of the cells by their layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.cells:
        print(f"stream_gds: reading {path}")
        layout.read(path)

    # keep the design's tree alone
    out = db.Layout()
    out.dbu = layout.dbu
    out_top = out.create_cell(args.design)
    out_top.copy_tree(top)

    # fail on a cell with no layout, unless allowed
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in out.each_cell():
        if cell.is_empty() and cell.name != args.design:
            if allowed and allowed.fullmatch(cell.name):
                print(f"stream_gds: {cell.name} has no layout and is allowed to stay empty")
            else:
                print(f"stream_gds: ERROR {cell.name} has no layout")
                errors += 1
    if errors:
        sys.exit(f"stream_gds: {errors} cells without layout")

    out.write(args.gds_file)
    print(f"stream_gds: {args.gds_file} written, {out.cells()} cells")


if __name__ == "__main__":
    main()
