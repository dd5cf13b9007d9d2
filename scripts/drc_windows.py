#!/usr/bin/env python3
"""Windows of the die that the sign-off DRC ran on, over several runs with their own seeds."""

import argparse
import collections
import json
import math
import pathlib
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
BOUNDARY = (235, 0)


def window_of(path, die, columns, rows):
    """The window a clip covers, from the centres of its layers' shapes."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    votes = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        column = int(box.center().x / (die[0] / columns))
        row = int(box.center().y / (die[1] / rows))
        votes[(column, row)] += region.count()
    if not votes:
        raise SystemExit(f"drc windows: {path} holds no shapes")
    return votes.most_common(1)[0][0]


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
        windows = {window_of(clip, die, columns, rows) for clip in clips}
        if len(windows) != len(clips):
            print(f"drc windows: {run} has {len(clips)} clips but {len(windows)} distinct windows")
            failed = True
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
