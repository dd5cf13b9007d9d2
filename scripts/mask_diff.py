#!/usr/bin/env python3
# Changed masks between two GDS files

import argparse
import sys
from pathlib import Path

import klayout.db as db

# metal and via layers of the kit, by GDS layer number; every other layer is a base layer
ROUTING = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9",
           21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}
NAMES = {1: "NWELL", 2: "FIN", 7: "GATE", 8: "DUMMY", 10: "GCUT", 11: "ACTIVE", 12: "NSELECT", 13: "PSELECT",
         16: "LIG", 17: "LISD", 18: "V0", 88: "SDT", 97: "SLVT", 98: "LVT", 99: "SRAMDRC", 100: "BOUNDARY",
         101: "TEXT", 110: "SRAMVT", 235: "DIE"}
PURPOSES = {0: "drawing", 2: "label", 3: "net", 4: "blockage", 5: "drawing", 251: "pin"}


# Regions read shapes from their layout lazily, so the layouts are kept for the whole run.
LAYOUTS = []


def read_layers(path, top_name):
    """Give each layer and datatype of a GDS as a flat region under its top cell."""
    layout = db.Layout()
    LAYOUTS.append(layout)
    layout.read(str(path))
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            sys.exit(f"mask diff: FAILED: {path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"mask diff: FAILED: {path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            regions[(info.layer, info.datatype)] = (region, layout.dbu)
    return regions


def layer_name(layer, datatype):
    name = ROUTING.get(layer) or NAMES.get(layer) or f"layer {layer}"
    return f"{name} {PURPOSES.get(datatype, f'datatype {datatype}')} ({layer}/{datatype})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="GDS of the released layout")
    parser.add_argument("--final", required=True, help="GDS of the changed layout")
    parser.add_argument("--top", help="top cell, where a file has several")
    parser.add_argument("--out", help="list of the changed masks, written when no base layer changed")
    arguments = parser.parse_args()

    # read both layouts
    for path in (arguments.start, arguments.final):
        if not Path(path).is_file():
            print(f"mask diff: FAILED: {path} is missing")
            return 1
    print(f"mask diff: reading {arguments.start}")
    start = read_layers(arguments.start, arguments.top)
    print(f"mask diff: reading {arguments.final}")
    final = read_layers(arguments.final, arguments.top)
    if not start or not final:
        print("mask diff: FAILED: a layout has no shapes")
        return 1

    # compare each layer by the area that differs
    rows = []
    for key in sorted(set(start) | set(final)):
        layer, datatype = key
        before = start.get(key, (db.Region(), 0))[0]
        after = final.get(key, (db.Region(), 0))[0]
        dbu = (start.get(key) or final.get(key))[1]
        difference = before ^ after
        area = difference.area() * dbu * dbu
        changed = not difference.is_empty()
        kind = "metal" if layer in ROUTING else "base"
        rows.append((layer_name(layer, datatype), kind, before.count(), after.count(), area, changed))
        if changed:
            print(f"mask diff: {layer_name(layer, datatype)} changed, {kind} layer, {area:.4f} um2 differ")

    changed_base = [row for row in rows if row[5] and row[1] == "base"]
    changed_masks = [row for row in rows if row[5] and row[1] == "metal" and row[0].split()[1] == "drawing"]
    print(f"mask diff: {len(rows)} layers compared, {len(changed_masks)} drawn metal and via layers changed, "
          f"{len(changed_base)} base layers changed")

    # write the list of changed masks
    if arguments.out and not changed_base:
        lines = ["# Changed masks, written by scripts/mask_diff.py from the GDS of both releases",
                 f"# start {arguments.start}", f"# final {arguments.final}",
                 "layer,kind,shapes_start,shapes_final,differing_area_um2,changed"]
        lines += [f"{name},{kind},{count_start},{count_final},{area:.4f},{'yes' if changed else 'no'}"
                  for name, kind, count_start, count_final, area, changed in rows]
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text("\n".join(lines) + "\n")
        print(f"mask diff: list written to {arguments.out}")
    if changed_base:
        print(f"mask diff: FAILED: base layers changed: {', '.join(row[0] for row in changed_base)}")
        return 1
    print("mask diff: passed, no base layer changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
