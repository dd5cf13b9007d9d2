#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import os
import pathlib
import re
import sys
import time

# Hold the BLAS pool to one thread before NumPy loads. Its start-up alone otherwise keeps every
# core of the host busy, and nothing here uses it.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy

SPARE_PREFIX = "spare_"
SPARE = re.compile(r"^spare_(\d{3})_(\w+)$")
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
ROW = re.compile(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?(?:\s+\+\s+PROPERTY\s+[^;]*)?\s*;\s*$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)((?:\s+\+.*)?)$", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
SHOWN = 8


class CheckError(Exception):
    pass


def read_file(path):
    if not pathlib.Path(path).is_file():
        raise CheckError(f"{path} is missing")
    return pathlib.Path(path).read_text()


def read_content(path):
    """Roles of a spare cluster and their cells, in the order of the file."""
    roles = {}
    for number, line in enumerate(read_file(path).splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2 or not re.fullmatch(r"\w+", words[0]):
            raise CheckError(f"{path} line {number}: expected a role and a cell, found '{line.strip()}'")
        if words[0] in roles:
            raise CheckError(f"{path} line {number}: role {words[0]} is given twice")
        roles[words[0]] = words[1]
    if not roles:
        raise CheckError(f"{path} names no roles")
    return roles


def read_lef(paths):
    """Sizes and classes of the masters, and sizes of the sites."""
    masters, sites = {}, {}
    for path in paths:
        master, site = None, None
        for line in read_file(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                master = words[1]
                masters[master] = {"size": None, "class": ""}
            elif words[0] == "SITE" and len(words) >= 2 and master is None:
                site = words[1]
            elif words[0] == "CLASS" and master and not masters[master]["class"]:
                masters[master]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
                if master:
                    masters[master]["size"] = size
                elif site:
                    sites[site] = size
            elif words[0] == "END" and len(words) >= 2:
                if words[1] == master:
                    master = None
                elif words[1] == site:
                    site = None
    if not masters:
        raise CheckError("the LEF files hold no MACRO")
    return masters, sites


def section(text, name, path, start=0):
    """Statements of one DEF section, checked against the count in its header."""
    header = re.compile(rf"^[ \t]*{name}[ \t]+(\d+)[ \t]*;", re.M).search(text, start)
    if not header:
        raise CheckError(f"{path}: no {name} section")
    end = re.compile(rf"^[ \t]*END[ \t]+{name}\b", re.M).search(text, header.end())
    if not end:
        raise CheckError(f"{path}: the {name} section has no END")
    statements = [part.strip() for part in text[header.end():end.start()].split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(header.group(1)):
        raise CheckError(f"{path}: {name} declares {header.group(1)} entries and holds {len(statements)}")
    return statements, header.start()


class Layout:
    """Units, rows and components of a DEF file."""

    def __init__(self, path, text=None):
        text = read_file(path) if text is None else text
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
        self.scale = int(units.group(1))

        # read the components
        statements, start = section(text, "COMPONENTS", path)
        self.components = {}
        for statement in statements:
            match = COMPONENT.match(statement)
            if not match:
                raise CheckError(f"{path}: cannot read component '{statement[:80]}'")
            name, master, options = match.groups()
            name = name.replace("\\", "")
            if name in self.components:
                raise CheckError(f"{path}: component {name} is given twice")
            location, orient, status = None, None, "UNPLACED"
            placement = PLACEMENT.search(options)
            if placement:
                status, x, y, orient = placement.groups()
                location = (int(x), int(y))
                if orient not in ORIENTS:
                    raise CheckError(f"{path}: component {name} has orientation {orient}")
            elif re.search(r"\+\s*(PLACED|FIXED|COVER)\b", options):
                raise CheckError(f"{path}: cannot read the placement of component {name}")
            self.components[name] = (master, location, orient, status)

        # read the rows, which precede the components
        self.rows = []
        for line in text[:start].splitlines():
            if not re.match(r"^\s*ROW\s", line):
                continue
            match = ROW.match(line)
            if not match:
                raise CheckError(f"{path}: cannot read row '{line.strip()[:80]}'")
            _, site, x, y, orient, columns, rows, step_x, step_y = match.groups()
            columns, rows = int(columns or 1), int(rows or 1)
            if orient not in ORIENTS or (step_x is None and columns * rows > 1):
                raise CheckError(f"{path}: cannot read row '{line.strip()[:80]}'")
            self.rows.append((site, int(x), int(y), orient, columns, rows, int(step_x or 0), int(step_y or 0)))
        if not self.rows:
            raise CheckError(f"{path}: no ROW statements")


def group_spares(components, roles):
    """Spare instances by cluster and role, and the names that fit no cluster."""
    clusters, misnamed = {}, []
    for name in components:
        if not name.startswith(SPARE_PREFIX):
            continue
        match = SPARE.match(name)
        if not match or match.group(2) not in roles:
            misnamed.append(name)
            continue
        clusters.setdefault(match.group(1), {})[match.group(2)] = name
    return clusters, misnamed


def cell_box(layout, masters, name):
    """Box of a placed component in database units."""
    master, location, orient, _ = layout.components[name]
    width, height = (round(size * layout.scale) for size in masters[master]["size"])
    if orient in TURNED:
        width, height = height, width
    return location[0], location[1], location[0] + width, location[1] + height


def site_centres(layout, sites):
    """Centres of every row site in database units."""
    xs, ys = [], []
    for site, x, y, orient, columns, rows, step_x, step_y in layout.rows:
        if site not in sites:
            raise CheckError(f"no LEF size for site {site}")
        width, height = (round(size * layout.scale) for size in sites[site])
        if orient in TURNED:
            width, height = height, width
        column_x = x + step_x * numpy.arange(columns) + width / 2
        row_y = y + step_y * numpy.arange(rows) + height / 2
        grid_x, grid_y = numpy.meshgrid(column_x, row_y)
        xs.append(grid_x.ravel())
        ys.append(grid_y.ravel())
    return numpy.concatenate(xs), numpy.concatenate(ys)


def farthest_site(site_x, site_y, centres, tag):
    """Largest distance from a site to its nearest cluster, with the site and that cluster."""
    # The largest Manhattan distance to a point set is the largest Chebyshev distance in the
    # rotated frame u = x + y, v = x - y, so four extremes stand in for every cell of a cluster.
    u, v = site_x + site_y, site_x - site_y
    nearest_distance = numpy.full(u.shape, numpy.inf)
    nearest_index = numpy.full(u.shape, -1, dtype=numpy.int64)
    distance, other = numpy.empty_like(u), numpy.empty_like(u)
    step = max(1, len(centres) // 5)
    for index, (cell_x, cell_y) in enumerate(centres):
        cell_u, cell_v = cell_x + cell_y, cell_x - cell_y
        numpy.subtract(u, cell_u.min(), out=distance)
        numpy.subtract(cell_u.max(), u, out=other)
        numpy.maximum(distance, other, out=distance)
        numpy.subtract(v, cell_v.min(), out=other)
        numpy.maximum(distance, other, out=distance)
        numpy.subtract(cell_v.max(), v, out=other)
        numpy.maximum(distance, other, out=distance)
        closer = distance < nearest_distance
        nearest_distance[closer] = distance[closer]
        nearest_index[closer] = index
        if (index + 1) % step == 0 or index + 1 == len(centres):
            print(f"{tag}: distance, {index + 1} of {len(centres)} clusters done", flush=True)
    worst = int(numpy.argmax(nearest_distance))
    return float(nearest_distance[worst]), worst, int(nearest_index[worst])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout with spare cells")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--content", required=True, help="roles and cells of one spare cluster")
    parser.add_argument("--min-share", type=float, required=True, help="least spare area per other cell area")
    parser.add_argument("--max-share", type=float, required=True, help="most spare area per other cell area")
    parser.add_argument("--max-distance", type=float, required=True, help="um from any site to a whole cluster")
    args = parser.parse_args()
    if not 0 <= args.min_share <= args.max_share or args.max_distance <= 0:
        raise CheckError(f"bounds {args.min_share} to {args.max_share} and distance {args.max_distance} "
                         f"do not make sense")
    tag = "spare check"
    started = time.monotonic()
    failures = []

    def expect(condition, text, names=()):
        if not condition:
            failures.append(text)
            shown = ", ".join(names[:SHOWN]) + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")
            print(f"{tag}: FAIL {text}" + (f" ({shown})" if shown else ""))

    # read the inputs
    roles = read_content(args.content)
    masters, sites = read_lef(args.lef)
    for role, cell in roles.items():
        if cell not in masters:
            raise CheckError(f"role {role} names cell {cell}, which no LEF holds")
    print(f"{tag}: reading {args.def_file}", flush=True)
    layout = Layout(args.def_file)
    unknown = sorted({master for master, _, _, _ in layout.components.values()
                      if master not in masters or masters[master]["size"] is None})
    if unknown:
        raise CheckError(f"no LEF size for {len(unknown)} masters, such as {', '.join(unknown[:SHOWN])}")
    print(f"{tag}: {len(layout.components)} components and {len(layout.rows)} rows, "
          f"{time.monotonic() - started:.1f} s", flush=True)

    # compare the spare area with the area of the other logic cells
    spare_area, other_area, spare_count = 0.0, 0.0, 0
    for name, (master, _, _, _) in layout.components.items():
        width, height = masters[master]["size"]
        if name.startswith(SPARE_PREFIX):
            spare_area += width * height
            spare_count += 1
        elif not NOT_LOGIC.match(master) and not masters[master]["class"].startswith("BLOCK"):
            other_area += width * height
    if other_area <= 0:
        raise CheckError(f"{args.def_file} holds no standard cells besides the spares")
    share = spare_area / other_area
    print(f"{tag}: spare share {100 * share:.2f}% ({spare_count} cells, {spare_area:.2f} um2 against "
          f"{other_area:.2f} um2), allowed {100 * args.min_share:.2f}% to {100 * args.max_share:.2f}%")
    expect(args.min_share <= share <= args.max_share,
           f"spare share {100 * share:.2f}% is outside {100 * args.min_share:.2f}% to {100 * args.max_share:.2f}%")

    # check each cluster against the content file
    clusters, misnamed = group_spares(layout.components, roles)
    expect(not misnamed, f"{len(misnamed)} spare names do not read as spare_<cluster>_<role> with a listed role",
           misnamed)
    missing, wrong, unplaced, whole = [], [], [], []
    for cluster in sorted(clusters, key=int):
        members = clusters[cluster]
        gaps = [role for role in roles if role not in members]
        missing += [f"{SPARE_PREFIX}{cluster}_{role}" for role in gaps]
        misfits = [name for role, name in members.items() if layout.components[name][0] != roles[role]]
        wrong += [f"{name} is {layout.components[name][0]}" for name in misfits]
        loose = [name for name in members.values() if layout.components[name][3] not in ("PLACED", "FIXED")]
        unplaced += loose
        if not gaps and not misfits and not loose:
            whole.append(cluster)
    numbers = sorted(int(cluster) for cluster in clusters)
    span = f", numbered {numbers[0]:03d} to {numbers[-1]:03d}" if numbers else ""
    print(f"{tag}: {len(clusters)} clusters of {len(roles)} roles{span}, {len(whole)} whole")
    expect(clusters, f"{args.def_file} holds no spare cells")
    expect(not missing, f"{len(missing)} spare cells are missing from their clusters", missing)
    expect(not wrong, f"{len(wrong)} spare cells have the wrong cell", wrong)
    expect(not unplaced, f"{len(unplaced)} spare cells are neither PLACED nor FIXED", unplaced)

    # measure the distance from every site to its nearest whole cluster
    site_x, site_y = site_centres(layout, sites)
    print(f"{tag}: distance from {len(site_x)} sites to {len(whole)} whole clusters", flush=True)
    if not whole:
        expect(False, "no whole cluster, so no site is served")
    else:
        centres = []
        for cluster in whole:
            boxes = numpy.array([cell_box(layout, masters, name) for name in clusters[cluster].values()], dtype=float)
            centres.append(((boxes[:, 0] + boxes[:, 2]) / 2, (boxes[:, 1] + boxes[:, 3]) / 2))
        distance, site, nearest = farthest_site(site_x, site_y, centres, tag)
        distance /= layout.scale
        print(f"{tag}: farthest site {distance:.3f} um from a whole cluster, at ({site_x[site] / layout.scale:.3f}, "
              f"{site_y[site] / layout.scale:.3f}) um, nearest cluster {whole[nearest]}, "
              f"allowed {args.max_distance:.3f} um")
        expect(distance <= args.max_distance, f"the site at ({site_x[site] / layout.scale:.3f}, "
               f"{site_y[site] / layout.scale:.3f}) um is {distance:.3f} um from the nearest whole cluster "
               f"({whole[nearest]}), more than {args.max_distance:.3f} um")
    print(f"{tag}: done in {time.monotonic() - started:.1f} s")

    if failures:
        print(f"{tag}: FAILED, {len(failures)} fault{'s' if len(failures) > 1 else ''}")
        return 1
    print(f"{tag}: passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"spare check: FAILED, {error}")
        sys.exit(1)
