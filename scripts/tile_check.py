#!/usr/bin/env python3
"""Bank-pair tile check"""

import argparse
import pathlib
import re
import statistics
import sys

import design_figures

BANK = re.compile(r"^gen_slice\[(\d+)\]\.u_slice\.u_sram\.u_macro$")
SLICE = re.compile(r"^gen_slice\[(\d+)\]\.u_slice\.")
REPEATER = re.compile(r"^(BUF|HB)")
SYNTHESIZED = re.compile(r"^_\d+_$")
MIRROR = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
EXACT = 0.001
# The channel holds both slices with room to spare at the placement density, so no more than a
# tenth of a tile's cells may stand outside it.
OUTSIDE_SHARE = 0.10
# Nets with more loads than this (clock, scan enable, broadcast buses) do not tie a cell to a slice.
FANOUT_CAP = 32


class CheckError(Exception):
    pass


def find_tiles(layout, masters, core):
    """Pairs of banks that face each other across a channel, west bank MY and east bank R0."""
    banks = {}
    for name, (master, location, orient) in layout.components.items():
        match = BANK.match(name)
        if match:
            if location is None:
                raise CheckError(f"bank {name} is not placed")
            width, height = masters[master]["size"]
            banks[int(match.group(1))] = {"name": name, "box": (location[0], location[1], location[0] + width,
                                                                location[1] + height), "orient": orient}
    if sorted(banks) != list(range(16)):
        raise CheckError(f"found banks {sorted(banks)}, not 0 to 15")

    rows = {}
    for index, bank in banks.items():
        rows.setdefault(round(bank["box"][1], 3), []).append(index)
    tiles = []
    for y in sorted(rows, reverse=True):
        ordered = sorted(rows[y], key=lambda index: banks[index]["box"][0])
        if len(ordered) % 2:
            raise CheckError(f"the bank row at y {y} holds {len(ordered)} banks, not pairs")
        for west, east in zip(ordered[0::2], ordered[1::2]):
            west_box, east_box = banks[west]["box"], banks[east]["box"]
            tile = {"banks": (west, east), "box": (west_box[0], west_box[1], east_box[2], west_box[3]),
                    "channel": (west_box[2], west_box[1], east_box[0], west_box[3])}
            tile["side"] = "west" if (tile["box"][0] + tile["box"][2]) / 2 < (core[0] + core[2]) / 2 else "east"
            tiles.append(tile)
    return banks, tiles


def to_tile(tile, x, y):
    """Point in the tile frame, measured from the outer edge so that east tiles are mirrored."""
    box = tile["box"]
    if tile["side"] == "west":
        return (x - box[0], y - box[1])
    return (box[2] - x, y - box[1])


def macro_frame(tile, banks):
    """Both banks' boxes and orientations in the tile frame, outer bank first."""
    entries = []
    for index in tile["banks"]:
        bank = banks[index]
        corner_a = to_tile(tile, bank["box"][0], bank["box"][1])
        corner_b = to_tile(tile, bank["box"][2], bank["box"][3])
        box = (min(corner_a[0], corner_b[0]), corner_a[1], max(corner_a[0], corner_b[0]), corner_b[1])
        orient = bank["orient"] if tile["side"] == "west" else MIRROR.get(bank["orient"], bank["orient"])
        entries.append((box, orient))
    return sorted(entries)


def slice_cells(layout, masters):
    """Cells of each slice: its named cells, and the gates that only it feeds or only it drives."""
    owner = {}
    for name in layout.components:
        match = SLICE.match(name)
        if match:
            owner[name] = int(match.group(1))

    # gather each cell's input and output nets, leaving out wide nets
    drivers, loads = {}, {}
    for net, members in layout.nets.items():
        cells = [(inst, pin) for inst, pin in members if inst != "PIN"]
        if len(cells) > FANOUT_CAP + 1 or len(cells) != len(members):
            continue
        for inst, pin in cells:
            master = layout.components.get(inst, (None,))[0]
            if master is None or master not in masters:
                raise CheckError(f"net {net} names {inst}, which has no known master")
            direction = masters[master]["pins"].get(pin)
            if direction is None:
                raise CheckError(f"{master} has no pin {pin}")
            if direction == "output":
                drivers.setdefault(net, []).append(inst)
            else:
                loads.setdefault(net, []).append(inst)
    inputs, outputs = {}, {}
    for net in set(drivers) | set(loads):
        for inst in loads.get(net, []):
            inputs.setdefault(inst, set()).update(drivers.get(net, []))
        for inst in drivers.get(net, []):
            outputs.setdefault(inst, set()).update(loads.get(net, []))

    # Only gates that synthesis wrote (_123_) can join a slice. Buffers and the cells that layout
    # inserts are repeaters on the wires between the tile and the center.
    candidates = [name for name, (master, _, _) in layout.components.items()
                  if name not in owner and SYNTHESIZED.match(name) and not REPEATER.match(master)]
    changed = True
    while changed:
        changed = False
        for name in candidates:
            if name in owner:
                continue
            for neighbours in (inputs.get(name), outputs.get(name)):
                slices = {owner.get(other) for other in neighbours or ()}
                if len(slices) == 1 and None not in slices:
                    owner[name] = slices.pop()
                    changed = True
                    break
    return owner


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the placed or routed design")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    for path in [args.def_file, *args.lef]:
        if not pathlib.Path(path).is_file():
            raise CheckError(f"{path} is missing")

    masters = design_figures.read_lef(args.lef)
    print(f"tiles: reading {args.def_file}", flush=True)
    layout = design_figures.Def(args.def_file)
    if not layout.nets:
        raise CheckError(f"{args.def_file} has no nets")
    core = layout.core()
    banks, tiles = find_tiles(layout, masters, core)
    failures = []

    def expect(condition, text):
        if not condition:
            failures.append(text)
            print(f"tiles: FAIL {text}")

    # compare the macro placement of every tile with the first
    print(f"tiles: {len(tiles)} tiles of two banks in a core of {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    expect(len(tiles) == 8, f"{len(tiles)} tiles, not 8")
    reference = macro_frame(tiles[0], banks)
    for tile in tiles:
        west, east = tile["banks"]
        expect(banks[west]["orient"] == "FN" and banks[east]["orient"] == "N",
               f"banks {west} and {east} do not face their channel (MY and R0)")
        frame = macro_frame(tile, banks)
        offsets = [max(abs(first - second) for first, second in zip(mine[0], theirs[0]))
                   for mine, theirs in zip(frame, reference)]
        expect(max(offsets) <= EXACT and [entry[1] for entry in frame] == [entry[1] for entry in reference],
               f"tile of banks {west} and {east} places its macros {max(offsets):.3f} um from the first tile's")
    for tile in tiles:
        if tile["side"] != "west":
            continue
        mirror = [other for other in tiles if other["side"] == "east"
                  and abs(other["box"][1] - tile["box"][1]) <= EXACT
                  and abs((other["box"][2] + tile["box"][0]) - (core[0] + core[2])) <= EXACT]
        expect(len(mirror) == 1 and sorted(mirror[0]["banks"]) == sorted(index + 8 for index in tile["banks"]),
               f"tile of banks {tile['banks']} has no mirror image holding banks "
               f"{tuple(index + 8 for index in tile['banks'])} in the east array")

    # place the slices' cells in their tiles
    owner = slice_cells(layout, masters)
    print(f"tiles: {'banks':>7} {'side':>5} {'channel um':>10} {'cells':>6} {'named':>6} "
          f"{'centroid x, y um':>17} {'offset um':>9} {'outside':>8} {'named out':>9} {'farthest um':>11}")
    results = []
    for tile in tiles:
        members = [name for name, index in owner.items() if index in tile["banks"]
                   and not BANK.match(name)]
        if not members:
            raise CheckError(f"no cells found for the slices of banks {tile['banks']}")
        points, outside, named_outside, spill = [], 0, 0, 0.0
        channel = tile["channel"]
        for name in members:
            master, location, _ = layout.components[name]
            if location is None:
                raise CheckError(f"cell {name} is not placed")
            width, height = masters[master]["size"]
            x, y = location[0] + width / 2, location[1] + height / 2
            points.append(to_tile(tile, x, y))
            distance = max(channel[0] - x, x - channel[2], channel[1] - y, y - channel[3], 0.0)
            outside += distance > 0
            named_outside += distance > 0 and bool(SLICE.match(name))
            spill = max(spill, distance)
        named = sum(1 for name in members if SLICE.match(name))
        centroid = (statistics.fmean(point[0] for point in points), statistics.fmean(point[1] for point in points))
        results.append((tile, members, named, named_outside, centroid, outside, spill))
    mean = (statistics.fmean(result[4][0] for result in results), statistics.fmean(result[4][1] for result in results))
    for tile, members, named, named_outside, centroid, outside, spill in results:
        offset = ((centroid[0] - mean[0]) ** 2 + (centroid[1] - mean[1]) ** 2) ** 0.5
        share = outside / len(members)
        width = tile["channel"][2] - tile["channel"][0]
        print(f"tiles: {tile['banks'][0]:>3},{tile['banks'][1]:>3} {tile['side']:>5} {width:>10.2f} {len(members):>6} "
              f"{named:>6} {centroid[0]:>8.2f},{centroid[1]:>8.2f} {offset:>9.2f} {100 * share:>7.1f}% "
              f"{named_outside:>9} {spill:>11.2f}")
        expect(share <= OUTSIDE_SHARE, f"{100 * share:.1f}% of the cells of banks {tile['banks']} lie outside "
                                       f"their channel, more than {100 * OUTSIDE_SHARE:.0f}%")
    counts = [len(result[1]) for result in results]
    print(f"tiles: cells per tile {min(counts)} to {max(counts)}, centroids within "
          f"{max(((r[4][0] - mean[0]) ** 2 + (r[4][1] - mean[1]) ** 2) ** 0.5 for r in results):.2f} um of their mean")

    if failures:
        print(f"tiles: FAILED, {len(failures)} faults")
        return 1
    print("tiles: passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, design_figures.CheckError) as error:
        print(f"tiles: FAILED, {error}")
        sys.exit(1)
