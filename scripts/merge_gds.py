#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the layouts of its standard cells and macros."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(fromfile_prefix_chars="@")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--map", required=True, help="layer map of the LEF and DEF layers")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # LEF paths are given whole, so the result does not depend on the folder of the DEF.
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.map_file = arguments.map
    config.macro_layout_files = arguments.gds
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_path, options)
    top = layout.top_cell()

    # A cell that is still empty had no layout in any of the files.
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        print(f"merge_gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
        return 1

    layout.write(arguments.out)
    print(f"merge_gds: wrote {arguments.out}, top cell {top.name}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
