#!/usr/bin/env python3
"""Design figures"""

import argparse
import pathlib
import re
import sys

import scan_flush

TARGET_UTILIZATION = 52.0
# The core is rounded to whole row pairs and sites, and the floorplan adds the tap cells (about
# 0.5 points), so the starting figure may stand one point either side of the target.
UTILIZATION_TOLERANCE = 1.0
SLVT_LIMIT = 28.0
SCAN_BALANCE = 10.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP)")
FILL = re.compile(r"^(FILLER|FILL|DECAP)")
THRESHOLD = re.compile(r"_ASAP7_75t_(L|R|SL)$")


class CheckError(Exception):
    pass


def read_lef(paths):
    """Size, class and pin directions of every master."""
    masters = {}
    for path in paths:
        master, pin = None, None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                masters[master] = {"size": None, "class": None, "pins": {}}
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[:1] == ["DIRECTION"]:
                masters[master]["pins"][pin] = words[1].lower()
            elif master and words[:1] == ["CLASS"] and masters[master]["class"] is None:
                masters[master]["class"] = " ".join(words[1:])
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                masters[master]["size"] = (float(words[1]), float(words[3]))
            elif master and words[:2] == ["END", master]:
                master = None
    return masters


class Def:
    """Components, rows, die and nets of a DEF file."""

    def __init__(self, path):
        text = pathlib.Path(path).read_text()
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not units or not die:
            raise CheckError(f"{path}: no UNITS or DIEAREA")
        self.scale = float(units.group(1))
        self.die = tuple(int(value) / self.scale for value in die.groups())
        self.rows = []
        for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+"
                                 r"STEP\s+(\d+)\s+(\d+)", text, re.M):
            site, x, y, count, rows, step, _ = match.groups()
            self.rows.append((int(x) / self.scale, int(y) / self.scale,
                              (int(x) + int(count) * int(step)) / self.scale))
        self.components = {}
        section = self.section(text, "COMPONENTS", path)
        for statement in section:
            words = statement.split()
            if len(words) < 3:
                raise CheckError(f"{path}: cannot read component '{statement[:60]}'")
            name, master = words[1].replace("\\", ""), words[2]
            location, orient = None, None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    location = (int(words[index + 2]) / self.scale, int(words[index + 3]) / self.scale)
                    orient = words[index + 5]
            self.components[name] = (master, location, orient)
        self.nets = {}
        for statement in self.section(text, "NETS", path, required=False):
            words = statement.split()
            # take the connections only, since routed wires also hold points in parentheses
            connections = re.split(r"\s\+\s", statement, maxsplit=1)[0]
            members = re.findall(r"\(\s*(\S+)\s+(\S+)", connections)
            self.nets[words[1].replace("\\", "")] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in members]

    @staticmethod
    def section(text, name, path, required=True):
        match = re.search(r"^\s*" + name + r"\s+(\d+)\s*;(.*?)^\s*END\s+" + name + r"\b", text, re.S | re.M)
        if not match:
            if required:
                raise CheckError(f"{path}: no {name} section")
            return []
        statements = [part.strip() for part in re.split(r";\s*$", match.group(2), flags=re.M)
                      if part.strip().startswith("-")]
        if len(statements) != int(match.group(1)):
            raise CheckError(f"{path}: {name} declares {match.group(1)} entries and holds {len(statements)}")
        return statements

    def core(self):
        """Core box from the rows, which must sit centred in the die."""
        heights = sorted({row[1] for row in self.rows})
        if len(heights) < 2:
            raise CheckError("the DEF has fewer than two rows")
        row_height = min(second - first for first, second in zip(heights, heights[1:]))
        core = (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[1] for row in self.rows) + row_height)
        margins = (core[0] - self.die[0], core[1] - self.die[1], self.die[2] - core[2], self.die[3] - core[3])
        if abs(margins[0] - margins[2]) > 0.01 or abs(margins[1] - margins[3]) > 0.01:
            raise CheckError(f"the rows leave margins of {margins} um, so the core is not found")
        return core


def area_figures(layout, masters):
    areas = {"cells": 0.0, "taps": 0.0, "fill": 0.0, "macros": 0.0}
    counts = {"cells": 0, "taps": 0, "fill": 0, "macros": 0}
    thresholds = {"L": 0, "R": 0, "SL": 0}
    for name, (master, _, _) in layout.components.items():
        if master not in masters or masters[master]["size"] is None:
            raise CheckError(f"no LEF size for {master} ({name})")
        width, height = masters[master]["size"]
        if (masters[master]["class"] or "").startswith("BLOCK"):
            kind = "macros"
        elif FILL.match(master):
            kind = "fill"
        elif PHYSICAL.match(master):
            kind = "taps"
        else:
            kind = "cells"
            flavor = THRESHOLD.search(master)
            if not flavor:
                raise CheckError(f"{master} has no threshold suffix")
            thresholds[flavor.group(1)] += 1
        areas[kind] += width * height
        counts[kind] += 1
    return areas, counts, thresholds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed or routed design")
    parser.add_argument("--netlist", required=True, help="netlist with stitched chains")
    parser.add_argument("--cells", required=True, help="cell models built from the Liberty")
    parser.add_argument("--macros", nargs="+", required=True, help="macro simulation models")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    for path in [args.floorplan, args.placed, args.netlist, args.cells, *args.macros, *args.lef]:
        if not pathlib.Path(path).is_file():
            raise CheckError(f"{path} is missing")

    masters = read_lef(args.lef)
    failures = []

    def expect(condition, text):
        if not condition:
            failures.append(text)
            print(f"figures: FAIL {text}")

    # starting utilization at the floorplan
    print(f"figures: reading {args.floorplan}", flush=True)
    floorplan = Def(args.floorplan)
    core = floorplan.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    areas, counts, _ = area_figures(floorplan, masters)
    utilization = 100 * (areas["cells"] + areas["taps"] + areas["macros"]) / core_area
    print(f"figures: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {core_area:.1f} um2")
    print(f"figures: floorplan cells {areas['cells']:.1f} um2 ({counts['cells']}), taps {areas['taps']:.1f} um2 "
          f"({counts['taps']}), macros {areas['macros']:.1f} um2 ({counts['macros']})")
    print(f"figures: starting utilization {utilization:.2f}%, target {TARGET_UTILIZATION:.0f}% "
          f"within {UTILIZATION_TOLERANCE:.1f} points")
    growth = 0.0
    for master, _, _ in floorplan.components.values():
        plain = re.sub(r"^SDFHx(\d+)", r"DFFHQNx\1", master)
        if plain != master and plain in masters:
            growth += masters[master]["size"][0] * masters[master]["size"][1] - \
                masters[plain]["size"][0] * masters[plain]["size"][1]
    print(f"figures: of that, taps {100 * areas['taps'] / core_area:.2f} points, scan flops over the plain flops "
          f"they replaced {100 * growth / core_area:.2f} points")
    expect(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"starting utilization {utilization:.2f}% is not within {UTILIZATION_TOLERANCE:.1f} points "
           f"of {TARGET_UTILIZATION:.0f}%")

    # cell area and threshold mix of the placed design
    print(f"figures: reading {args.placed}", flush=True)
    placed = Def(args.placed)
    placed_core = placed.core()
    expect(all(abs(first - second) < 0.01 for first, second in zip(core, placed_core)),
           f"the placed core {placed_core} differs from the floorplan's")
    areas, counts, thresholds = area_figures(placed, masters)
    utilization = 100 * (areas["cells"] + areas["taps"] + areas["macros"]) / core_area
    print(f"figures: standard-cell area {areas['cells']:.1f} um2 in {counts['cells']} cells, "
          f"taps {areas['taps']:.1f} um2, fill {areas['fill']:.1f} um2 ({counts['fill']}), "
          f"macros {areas['macros']:.1f} um2")
    print(f"figures: placed utilization {utilization:.2f}% (fill left out, not checked)")
    total = sum(thresholds.values())
    if total == 0:
        raise CheckError("the placed design holds no standard cells")
    shares = {flavor: 100.0 * count / total for flavor, count in thresholds.items()}
    print(f"figures: thresholds of {total} cells, taps and fill left out: LVT {shares['L']:.1f}%, "
          f"RVT {shares['R']:.1f}%, SLVT {shares['SL']:.1f}% (limit {SLVT_LIMIT:.0f}%)")
    expect(shares["SL"] <= SLVT_LIMIT, f"SLVT is {shares['SL']:.1f}% of cells, above {SLVT_LIMIT:.0f}%")

    # scan chain balance, from the netlist
    print(f"figures: reading {args.netlist}", flush=True)
    netlist = scan_flush.Netlist(args.netlist, scan_flush.TOP)
    directions = scan_flush.read_port_directions([args.cells, *args.macros])
    gaps = scan_flush.missing_models(netlist, directions)
    directions.update(scan_flush.read_port_directions_from_text(gaps))
    chains, scan_flops, on_chains = scan_flush.trace_chains(netlist, directions)
    lengths = [len(chain["members"]) for chain in chains]
    spread = 100 * scan_flush.balance_of(lengths)
    print(f"figures: {len(chains)} scan chains of {min(lengths)} to {max(lengths)} flops, spread {spread:.2f}% "
          f"(longest less shortest, over shortest; limit {SCAN_BALANCE:.0f}%), "
          f"{len(on_chains)} of {len(scan_flops)} scan flops on them")
    expect(len(chains) == scan_flush.CHAIN_COUNT, f"{len(chains)} chains, not {scan_flush.CHAIN_COUNT}")
    expect(spread <= SCAN_BALANCE, f"the chains differ by {spread:.2f}%")
    expect(on_chains == scan_flops, f"{len(scan_flops - on_chains)} scan flops are on no chain")

    if failures:
        print(f"figures: FAILED, {len(failures)} targets missed")
        return 1
    print("figures: passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, scan_flush.CheckError) as error:
        print(f"figures: FAILED, {error}")
        sys.exit(1)
