#!/usr/bin/env python3
"""Windows of the die that the sign-off DRC ran on, over several runs with their own seeds."""

import argparse
import json
import math
import pathlib
import re
import sys

import klayout.db as db
import numpy

WINDOW_UM = 10.0
SHORT_UM = 2.0
BOUNDARY = (235, 0)


def window_of(path, die, columns, rows):
    """The window a clip covers, from the spread of its short shapes."""
    # A clip holds every shape that touches its window, whole, so straps and long wires reach far
    # beyond it and shapes of the neighbours lie within a small halo. The middle of the range that
    # holds all but 1% of the short shapes at each end is the window's centre.
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    centres = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        for shape in top.begin_shapes_rec(index).each():
            box = shape.shape().bbox().transformed(shape.trans()).to_dtype(layout.dbu)
            if box.width() < SHORT_UM and box.height() < SHORT_UM:
                centres.append((box.center().x, box.center().y))
    if not centres:
        raise SystemExit(f"drc windows: {path} holds no shapes")
    low, high = numpy.percentile(numpy.array(centres), [1, 99], axis=0)
    middle = (low + high) / 2
    return int(middle[0] / (die[0] / columns)), int(middle[1] / (die[1] / rows))


def same_shapes(first, second):
    """Whether two clips hold the same shapes on every layer, merged."""
    regions = []
    for path in (first, second):
        layout = db.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        regions.append({(layout.get_info(index).layer, layout.get_info(index).datatype):
                        db.Region(top.begin_shapes_rec(index)) for index in layout.layer_indexes()})
    layers = set(regions[0]) | set(regions[1])
    return all((regions[0].get(layer, db.Region()) ^ regions[1].get(layer, db.Region())).is_empty()
               for layer in layers)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="output folders of sign-off runs that ran drc")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the layout, for its die")
    parser.add_argument("--record", help="record of a metal-only change, whose touched nets are located")
    args = parser.parse_args()

    text = pathlib.Path(args.def_path).read_text()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    corners = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()
    die = ((int(corners[2]) - int(corners[0])) / scale, (int(corners[3]) - int(corners[1])) / scale)
    columns = math.ceil(die[0] / WINDOW_UM)
    rows = math.ceil(die[1] / WINDOW_UM)
    every = set()
    failed = False
    for run in args.runs:
        folder = pathlib.Path(run)
        report = folder / "report.json"
        clips = sorted((folder / "drc").glob("window*.gds"))
        if not report.is_file() or not clips:
            print(f"drc windows: {run} has no report.json or no window clips")
            failed = True
            continue
        check = json.loads(report.read_text())["checks"].get("drc", {})
        violations = check.get("figures", {}).get("drc_violations", {}).get("value")
        stock = check.get("figures", {}).get("drc_stock_markers", {}).get("value")
        if check.get("status") not in ("pass", "fail") or violations is None:
            print(f"drc windows: {run} has no drc verdict")
            failed = True
            continue
        # A window drawn twice by one run gives two clips of the same shapes. Two clips placed in
        # one window with other shapes mean that the window was placed wrongly.
        placed = {}
        for clip in clips:
            window = window_of(clip, die, columns, rows)
            if window not in placed:
                placed[window] = clip
            elif same_shapes(clip, placed[window]):
                print(f"drc windows: {run}: {clip.name} holds the shapes of {placed[window].name}, "
                      f"window {window[0]},{window[1]} drawn twice")
            else:
                print(f"drc windows: {run}: {clip.name} and {placed[window].name} fall in one window "
                      f"{window[0]},{window[1]} but hold other shapes")
                failed = True
        windows = set(placed)
        new = windows - every
        every |= windows
        print(f"drc windows: {run}: drc {check['status']}, {violations} violations, {stock} stock markers, "
              f"{len(windows)} windows, {len(new)} not in an earlier run")
    print(f"drc windows: {len(every)} of {columns * rows} windows checked in all "
          f"({100 * len(every) / (columns * rows):.0f}%)")

    # windows that the wiring of the touched nets reaches, and which of them were checked
    if args.record:
        touched = {line.split()[1] for line in pathlib.Path(args.record).read_text().splitlines()
                   if line.startswith("net ")}
        start = text.index("\nNETS")
        reached = set()
        found = set()
        for match in re.finditer(r"^\s*- (\S+) (.*?);\s*$", text[start:text.index("END NETS", start)], re.M | re.S):
            if match.group(1) not in touched:
                continue
            found.add(match.group(1))
            x = y = 0
            routing = re.sub(r"RECT\s*\([^)]*\)", " ", match.group(2).split("+ ROUTED", 1)[-1])
            for point in re.finditer(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", routing):
                x = x if point.group(1) == "*" else int(point.group(1))
                y = y if point.group(2) == "*" else int(point.group(2))
                reached.add((int(x / scale / (die[0] / columns)), int(y / scale / (die[1] / rows))))
        if found != touched:
            print(f"drc windows: touched nets missing from the DEF: {' '.join(sorted(touched - found))}")
            failed = True
        checked = sorted(reached & every)
        print(f"drc windows: the {len(touched)} touched nets reach {len(reached)} windows (column, row of "
              f"{WINDOW_UM:.0f} um): {' '.join(f'{c},{r}' for c, r in sorted(reached))}")
        print(f"drc windows: {len(checked)} of them checked: {' '.join(f'{c},{r}' for c, r in checked)}")
    if failed:
        print("drc windows: FAILED")
        sys.exit(1)


if __name__ == "__main__":
    main()
