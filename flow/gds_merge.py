#!/usr/bin/env python3
"""Garcinia-CTX GDS merge"""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed and filled DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS file of cells")
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="pattern of cells that have no layout and stay empty")
    parser.add_argument("--out", required=True, help="merged GDS")
    args = parser.parse_args()

    # read the DEF with the kit's layer map
    # The technology file names its LEF relative to the DEF's folder, so the LEF files are given
    # here with full paths; otherwise the signal vias are lost with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    # Cells come in as empty ghost cells, to be filled from the GDS files below.
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    print(f"gds merge: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # fill the cells from their GDS
    for path in args.gds:
        print(f"gds merge: reading {path}")
        layout.read(path)

    # check that every cell has a layout, apart from the black boxes
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_empty() or cell.is_ghost_cell():
            if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in args.allow_empty):
                cell.ghost_cell = False
            else:
                empty.append(cell.name)
    if empty:
        print(f"gds merge: FAIL, {len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")
        return 1

    # keep only the design's own tree of cells
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())
    layout.write(args.out)
    print(f"gds merge: wrote {args.out}, top cell {top.name}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
