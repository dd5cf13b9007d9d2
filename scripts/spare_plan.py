#!/usr/bin/env python3
"""Spare cluster placement plan"""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

NON_LOGIC = re.compile(r"^(FILLER|DECAP)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MIRROR = {"N": "FN", "FS": "S"}


class PlanError(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_content(path):
    content = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 2:
            raise PlanError(f"{path}: line not understood: {line}")
        content.append((words[0], words[1]))
    if not content:
        raise PlanError(f"{path}: no cells")
    return content


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = text.find(f"END {name}", start.end() if start else 0)
    if not start or end < 0:
        raise PlanError(f"the DEF has no {name} section")
    return text[start.end():end]


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        rows.append((int(match.group(2)), int(match.group(3)), match.group(4), int(match.group(5)),
                     int(match.group(6))))
    if not rows:
        raise PlanError("the DEF has no rows")
    components = []
    for line in section(text, "COMPONENTS").split(";"):
        line = line.strip()
        if not line:
            continue
        match = re.match(r"- (\S+) (\S+)(?: .*)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line,
                         re.S)
        if not match:
            raise PlanError(f"component not understood: {line[:80]}")
        components.append((match.group(1), match.group(2), int(match.group(4)), int(match.group(5)),
                           match.group(6)))
    regions = {}
    for match in re.finditer(r"- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section(text, "REGIONS")):
        regions[match.group(1)] = [int(value) for value in match.groups()[1:]]
    return units, die, rows, components, regions


class SiteMap:
    """Free rows sites of the start layout, with the tile region of each site"""

    def __init__(self, rows, components, regions, sizes, units):
        self.x0 = min(row[0] for row in rows)
        self.y0 = min(row[1] for row in rows)
        self.step = rows[0][4]
        steps_y = sorted({row[1] for row in rows})
        self.row_height = min(b - a for a, b in zip(steps_y, steps_y[1:]))
        columns = max((row[0] - self.x0) // self.step + row[3] for row in rows)
        count = (max(row[1] for row in rows) - self.y0) // self.row_height + 1
        self.valid = np.zeros((count, columns), dtype=bool)
        self.orient = {}
        for x, y, orient, sites, _ in rows:
            row = (y - self.y0) // self.row_height
            column = (x - self.x0) // self.step
            self.valid[row, column:column + sites] = True
            self.orient[row] = orient
        self.used = np.zeros_like(self.valid)
        for name, master, x, y, orient in components:
            if NON_LOGIC.match(master):
                continue
            if master not in sizes:
                raise PlanError(f"{name}: no LEF size for {master}")
            width, height = sizes[master]
            first_row = (y - self.y0) // self.row_height
            rows_spanned = max(1, int(round(height * units / self.row_height)))
            first = (x - self.x0) // self.step
            last = -(-(x + int(round(width * units)) - self.x0) // self.step)
            self.used[max(first_row, 0):max(first_row + rows_spanned, 0), max(first, 0):max(last, 0)] = True
        self.region = np.full(self.valid.shape, -1, dtype=int)
        self.region_names = sorted(regions, key=lambda name: int(name.split("_")[-1]))
        centres_x = self.x0 + (np.arange(columns) + 0.5) * self.step
        centres_y = self.y0 + (np.arange(count) + 0.5) * self.row_height
        for index, name in enumerate(self.region_names):
            left, bottom, right, top = regions[name]
            inside_x = (centres_x >= left) & (centres_x <= right)
            inside_y = (centres_y >= bottom) & (centres_y <= top)
            self.region[np.ix_(inside_y, inside_x)] = index

    def free(self, region):
        return self.valid & ~self.used & (self.region == region)

    def take(self, row, column, sites):
        if not self.free(self.region[row, column])[row, column:column + sites].all():
            raise PlanError(f"sites {row}/{column}+{sites} are not free")
        self.used[row, column:column + sites] = True


def free_runs(free):
    """Length of the free run that starts at each site"""
    columns = np.arange(free.shape[1])
    blocked = np.where(free, free.shape[1], columns)
    next_blocked = np.minimum.accumulate(blocked[:, ::-1], axis=1)[:, ::-1]
    return next_blocked - columns


def nearest_slot(runs, sites, target_column, target_row, step, row_height, window=60):
    """Site of the nearest free run of this width, by Manhattan distance of the cell centre"""
    rows = slice(max(int(target_row) - window, 0), min(int(target_row) + window + 1, runs.shape[0]))
    local = runs[rows]
    candidates = np.argwhere(local >= sites)
    if not len(candidates):
        return None
    rows_found = candidates[:, 0] + rows.start
    columns = candidates[:, 1]
    cost = np.abs(columns + sites / 2 - target_column) * step + np.abs(rows_found + 0.5 - target_row) * row_height
    best = int(np.argmin(cost))
    return int(rows_found[best]), int(columns[best])


def place_cluster(site_map, region, target_x, target_y, cells, sizes, units):
    """Cells of one cluster, the widest first, each in the free run nearest the target"""
    runs = free_runs(site_map.free(region))
    target_column = (target_x - site_map.x0) / site_map.step
    target_row = (target_y - site_map.y0) / site_map.row_height
    placed = []
    for role, master in sorted(cells, key=lambda cell: -sizes[cell[1]][0]):
        sites = int(round(sizes[master][0] * units / site_map.step))
        slot = nearest_slot(runs, sites, target_column, target_row, site_map.step, site_map.row_height)
        if slot is None:
            raise PlanError(f"no free run of {sites} sites for {role}")
        row, column = slot
        site_map.take(row, column, sites)
        runs[row] = free_runs(site_map.free(region)[row:row + 1])[0]
        placed.append((role, master, row, column, sites))
    return placed


def cluster_distance(site_x, site_y, cells):
    """Largest Manhattan distance from each site to the cells of one cluster, in DEF units"""
    distance = np.zeros(site_x.shape)
    for x, y in cells:
        np.maximum(distance, np.abs(site_x - x) + np.abs(site_y - y), out=distance)
    return distance


def site_centres(site_map):
    rows, columns = np.nonzero(site_map.valid)
    return site_map.x0 + (columns + 0.5) * site_map.step, site_map.y0 + (rows + 0.5) * site_map.row_height


def cell_centres(site_map, placed, sizes, units):
    centres = []
    for role, master, row, column, sites in placed:
        centres.append((site_map.x0 + (column + sites / 2) * site_map.step,
                        site_map.y0 + (row + 0.5) * site_map.row_height))
    return centres


def tile_frames(site_map, regions, die):
    """Frame of each tile: region index, side, outer edge and bottom"""
    frames = []
    for index, name in enumerate(site_map.region_names):
        left, bottom, right, top = regions[name]
        side = "west" if (left + right) / 2 < (die[0] + die[2]) / 2 else "east"
        frames.append((index, side, left if side == "west" else right, bottom, top - bottom))
    return frames


def place_tile_cluster(site_map, frames, frame_x, frame_y, cells, sizes, units, window_rows=12, window_sites=150):
    """One cluster in every tile, at the same frame sites, mirrored in the east array"""
    placed = {frame[0]: [] for frame in frames}
    offsets_rows = np.arange(-window_rows, window_rows + 1)
    offsets_sites = np.arange(-window_sites, window_sites + 1)
    cost = np.abs(offsets_rows)[:, None] * site_map.row_height + np.abs(offsets_sites)[None, :] * site_map.step
    for role, master in sorted(cells, key=lambda cell: -sizes[cell[1]][0]):
        width = int(round(sizes[master][0] * units))
        sites = width // site_map.step
        fits = np.ones(cost.shape, dtype=bool)
        spots = {}
        for index, side, edge, bottom, _ in frames:
            runs = free_runs(site_map.free(index))
            middle = frame_x + offsets_sites * site_map.step
            left = edge + middle - width / 2 if side == "west" else edge - middle - width / 2
            columns = np.rint((left - site_map.x0) / site_map.step).astype(int)
            rows = int(round((bottom + frame_y - site_map.y0) / site_map.row_height - 0.5)) + offsets_rows
            inside = (rows[:, None] >= 0) & (rows[:, None] < runs.shape[0]) & (columns[None, :] >= 0) \
                & (columns[None, :] < runs.shape[1])
            looked = runs[np.clip(rows, 0, runs.shape[0] - 1)[:, None], np.clip(columns, 0, runs.shape[1] - 1)[None, :]]
            fits &= inside & (looked >= sites)
            spots[index] = (rows, columns)
        if not fits.any():
            raise PlanError(f"no sites free in every tile for {role} near frame ({frame_x}, {frame_y})")
        best_row, best_site = np.unravel_index(np.argmin(np.where(fits, cost, np.inf)), cost.shape)
        for index, (rows, columns) in spots.items():
            site_map.take(int(rows[best_row]), int(columns[best_site]), sites)
            placed[index].append((role, master, int(rows[best_row]), int(columns[best_site]), sites))
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="legalized DEF of the start layout")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--content", required=True, help="cluster content file: role and cell a line")
    parser.add_argument("--max-distance", type=float, default=20.0, help="um from a site to a whole cluster")
    parser.add_argument("--margin", type=float, default=1.0, help="um kept in hand on the distance")
    parser.add_argument("--spread", type=float, default=2.0, help="um of Manhattan spread of a cluster's cells")
    parser.add_argument("--start", default="the release 1.1 layout", help="the start layout, as the output names it")
    parser.add_argument("--out", required=True, help="Tcl list of the spare cells for the layout stage")
    parser.add_argument("--report", required=True, help="derivation of the grid and the amount")
    arguments = parser.parse_args()

    try:
        sizes = read_lef_sizes(arguments.lef)
        content = read_content(arguments.content)
        for role, master in content:
            if master not in sizes:
                raise PlanError(f"no LEF size for {master}")
        units, die, rows, components, regions = read_def(arguments.def_file)
        print(f"spare plan: {len(components)} components, {len(rows)} rows, {len(regions)} tile regions")
        logic_area = sum(sizes[master][0] * sizes[master][1] for _, master, *_ in components
                         if not PHYSICAL.match(master) and master in sizes and not master.startswith("fake"))
        cluster_area = sum(sizes[master][0] * sizes[master][1] for _, master in content)
        base = SiteMap(rows, components, regions, sizes, units)
        frames = tile_frames(base, regions, die)
        limit = (arguments.max_distance - arguments.margin) * units

        tile_targets = []
        frame_width = regions[base.region_names[0]][2] - regions[base.region_names[0]][0]
        frame_height = frames[0][4]
        for share in (0.25, 0.75):
            tile_targets.append((frame_width / 2, frame_height * share))

        # two clusters in each tile channel, at a quarter and three quarters of its height
        tile_map = SiteMap(rows, components, regions, sizes, units)
        tile_clusters = []
        for frame_x, frame_y in tile_targets:
            placed = place_tile_cluster(tile_map, frames, frame_x, frame_y, content, sizes, units)
            for index in sorted(placed):
                tile_clusters.append((index, placed[index]))
        print(f"spare plan: {len(tile_clusters)} clusters in the tile channels")

        # staggered grid elsewhere, whose covering radius leaves room for the spread of a cluster
        site_map = tile_map
        clusters = list(tile_clusters)
        pitch_um = arguments.max_distance - arguments.margin - arguments.spread
        pitch = pitch_um * units
        centre_x = (die[0] + die[2]) / 2
        centre_y = (die[1] + die[3]) / 2
        for j in range(-int(die[3] / pitch) - 1, int(die[3] / pitch) + 2):
            y = centre_y + j * pitch
            for i in range(-int(die[2] / pitch) - 1, int(die[2] / pitch) + 2):
                x = centre_x + (2 * i + (j % 2)) * pitch
                if not (die[0] < x < die[2] and die[1] < y < die[3]):
                    continue
                column = int((x - base.x0) // base.step)
                row = int((y - base.y0) // base.row_height)
                if 0 <= row < base.valid.shape[0] and 0 <= column < base.valid.shape[1] \
                        and base.region[row, column] >= 0:
                    continue
                clusters.append((-1, place_cluster(site_map, -1, x, y, content, sizes, units)))
        grid_count = len(clusters) - len(tile_clusters)
        print(f"spare plan: grid pitch {pitch_um:.1f} um, {grid_count} clusters on the grid")

        # add a cluster at the farthest site until every site is served
        # Grid points that fall on a macro or a tile move to the nearest free sites, which leaves
        # holes beside the macros.
        site_x, site_y = site_centres(site_map)
        nearest = np.full(site_x.shape, np.inf)
        for _, placed in clusters:
            np.minimum(nearest, cluster_distance(site_x, site_y, cell_centres(site_map, placed, sizes, units)),
                       out=nearest)
        while True:
            worst_index = int(np.argmax(nearest))
            worst, worst_x, worst_y = nearest[worst_index], site_x[worst_index], site_y[worst_index]
            if worst <= limit:
                break
            placed = place_cluster(site_map, -1, worst_x, worst_y, content, sizes, units)
            clusters.append((-1, placed))
            np.minimum(nearest, cluster_distance(site_x, site_y, cell_centres(site_map, placed, sizes, units)),
                       out=nearest)
            print(f"spare plan: site at ({worst_x / units:.1f}, {worst_y / units:.1f}) was {worst / units:.1f} um "
                  f"from a cluster, one added there")
        chosen = (pitch_um, site_map, clusters, worst, worst_x, worst_y)
    except PlanError as error:
        print(f"FAIL {error}")
        print("spare plan: FAILED")
        return 1

    # write the cells for the layout stage
    pitch_um, site_map, clusters, worst, worst_x, worst_y = chosen
    lines = [f"# Generated by scripts/spare_plan.py from {arguments.start}; do not edit",
             "# name cell x y orientation tile region (empty outside the tiles)", "set spare_cells {"]
    for number, (region, placed) in enumerate(clusters):
        region_name = site_map.region_names[region] if region >= 0 else ""
        side = next((frame[1] for frame in frames if frame[0] == region), "west")
        for role, master, row, column, sites in sorted(placed, key=lambda cell: [c[0] for c in content].index(cell[0])):
            orient = site_map.orient[row]
            if side == "east":
                orient = MIRROR[orient]
            x = site_map.x0 + column * site_map.step
            y = site_map.y0 + row * site_map.row_height
            lines.append(f"    {{spare_{number:03d}_{role} {master} {x} {y} {orient} {{{region_name}}}}}")
    lines.append("}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    # write the derivation
    count = len(clusters)
    tile_count = sum(1 for region, _ in clusters if region >= 0)
    report = [
        f"standard-cell area of the start: {logic_area:.1f} um2",
        f"cluster: {len(content)} cells, {cluster_area:.3f} um2",
        f"clusters: {count} ({tile_count} in the tile channels, {grid_count} on the grid, "
        f"{count - tile_count - grid_count} added at the farthest sites)",
        f"grid: staggered, pitch {pitch_um:.1f} um between rows and {2 * pitch_um:.1f} um along a row",
        f"spare area: {count * cluster_area:.1f} um2, {100 * count * cluster_area / logic_area:.2f}% of the start",
        f"worst distance from a site to a whole cluster: {worst / units:.2f} um at "
        f"({worst_x / units:.2f}, {worst_y / units:.2f})",
    ]
    Path(arguments.report).write_text("\n".join(report) + "\n")
    for line in report:
        print(f"spare plan: {line}")
    print("spare plan: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
