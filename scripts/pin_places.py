#!/usr/bin/env python3
"""Write the signal pin places of a layout, by edge, as offsets from the core's lower-left corner.

The flow places each pin at its recorded offset (flow/pins.tcl), so that pins keep their edges and
their order when a die margin changes, and the floorplan check compares the order with the record.
"""

import argparse
import pathlib
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the layout to record")
    parser.add_argument("--core-x", type=float, required=True, help="x of the core's lower-left corner in that DEF, um")
    parser.add_argument("--core-y", type=float, required=True, help="y of the core's lower-left corner in that DEF, um")
    parser.add_argument("--source", required=True, help="the run that made the layout, named in the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.def_path).read_text()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / scale for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    body = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M).group(1)
    edges = {"west": [], "east": [], "north": [], "south": []}
    for statement in re.split(r";\s*\n", body):
        if "USE SIGNAL" not in statement:
            continue
        name = statement.split()[1].replace("\\", "")
        shape = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", statement)
        if not shape or not place:
            raise SystemExit(f"pin_places: pin {name} has no shape or no place in N orientation")
        layer = shape.group(1)
        x1, y1, x2, y2 = (float(value) / scale for value in shape.groups()[1:])
        x, y = (float(value) / scale for value in place.groups())
        center = (x + (x1 + x2) / 2, y + (y1 + y2) / 2)
        size = (x2 - x1, y2 - y1)
        if abs(x - die[0]) < 0.5:
            edges["west"].append((-center[1], name, layer, center[1] - args.core_y, size))
        elif abs(x - die[2]) < 0.5:
            edges["east"].append((-center[1], name, layer, center[1] - args.core_y, size))
        elif abs(y - die[3]) < 0.5:
            edges["north"].append((center[0], name, layer, center[0] - args.core_x, size))
        elif abs(y - die[1]) < 0.5:
            edges["south"].append((center[0], name, layer, center[0] - args.core_x, size))
        else:
            raise SystemExit(f"pin_places: pin {name} lies on no edge")
    lines = [f"# Signal pin places of gctx, written by scripts/pin_places.py from {args.source}.",
             "# edge, pin, layer, offset of the pin's center from the core's lower-left corner along the",
             "# edge (um), pin width and height (um). West and east run from the north, north and south",
             "# from the west."]
    for edge, pins in edges.items():
        for _, name, layer, offset, size in sorted(pins):
            lines.append(f"{edge} {name} {layer} {offset:.3f} {size[0]:.3f} {size[1]:.3f}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"pin_places: {sum(len(pins) for pins in edges.values())} pins written to {args.out}")


if __name__ == "__main__":
    main()
