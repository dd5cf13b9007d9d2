#!/usr/bin/env python3
"""Spare cell list"""

import argparse
import csv
import math
import pathlib
import re
import sys

import spare_check

NET = re.compile(r"^-\s+(\S+)((?:\s*\([^()]*\))*)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)")


def spare_connections(text, path, spares):
    """Pins of the spare instances and the nets on them."""
    statements, _ = spare_check.section(text, "NETS", path)
    pins = {name: [] for name in spares}
    for statement in statements:
        if spare_check.SPARE_PREFIX not in statement:
            continue
        match = NET.match(statement)
        if not match:
            raise spare_check.CheckError(f"{path}: cannot read net '{statement[:80]}'")
        for instance, pin in CONNECTION.findall(match.group(2)):
            if instance in pins:
                pins[instance].append((pin, match.group(1)))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the final layout")
    parser.add_argument("--content", required=True, help="roles and cells of one spare cluster")
    parser.add_argument("--out", required=True, help="CSV file to write")
    parser.add_argument("--record", help="record of a metal-only change, whose used spares are marked")
    args = parser.parse_args()
    tag = "spare list"

    # read the spares that a metal-only change used
    used = None
    if args.record:
        used = {line.split()[1] for line in pathlib.Path(args.record).read_text().splitlines()
                if line.startswith("used ")}
        if not used:
            raise spare_check.CheckError(f"{args.record} names no used spare")

    # read the spare instances
    roles = spare_check.read_content(args.content)
    print(f"{tag}: reading {args.def_file}", flush=True)
    text = spare_check.read_file(args.def_file)
    layout = spare_check.Layout(args.def_file, text)
    clusters, misnamed = spare_check.group_spares(layout.components, roles)
    if misnamed:
        raise spare_check.CheckError(f"{len(misnamed)} spare names do not read as spare_<cluster>_<role> with a "
                                     f"listed role, such as {', '.join(misnamed[:spare_check.SHOWN])}")
    if not clusters:
        raise spare_check.CheckError(f"{args.def_file} holds no spare cells")
    spares = [name for cluster in clusters.values() for name in cluster.values()]
    unplaced = [name for name in spares if layout.components[name][1] is None]
    if unplaced:
        raise spare_check.CheckError(f"{len(unplaced)} spare cells have no place, such as "
                                     f"{', '.join(unplaced[:spare_check.SHOWN])}")

    # gather their connections
    pins = spare_connections(text, args.def_file, spares)
    connected = sum(len(entries) for entries in pins.values())
    print(f"{tag}: {len(spares)} spare cells in {len(clusters)} clusters, {connected} connected pins")

    # write one row per spare, by cluster and role
    digits = math.ceil(math.log10(layout.scale))
    order = list(roles)
    rows = []
    for cluster in sorted(clusters, key=int):
        for role in sorted(clusters[cluster], key=order.index):
            name = clusters[cluster][role]
            master, (x, y), orient, _ = layout.components[name]
            connections = " ".join(f"{pin}={net}" for pin, net in sorted(pins[name]))
            rows.append([cluster, name, master, f"{x / layout.scale:.{digits}f}", f"{y / layout.scale:.{digits}f}",
                         orient, connections] + ([] if used is None else ["yes" if name in used else "no"]))
    output = pathlib.Path(args.out)
    output.parent.mkdir(parents=True, exist_ok=True)
    with output.open("w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["cluster", "instance", "cell", "x_um", "y_um", "orientation", "connections"]
                        + ([] if used is None else ["used"]))
        writer.writerows(rows)
    if used is not None:
        missing = sorted(used - set(spares))
        if missing:
            raise spare_check.CheckError(f"used spares not in the layout: {', '.join(missing)}")
        print(f"{tag}: {len(used)} spares marked as used")
    print(f"{tag}: {len(rows)} rows written to {args.out}")
    print(f"{tag}: passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (spare_check.CheckError, OSError, UnicodeDecodeError) as error:
        print(f"spare list: FAILED, {error}")
        sys.exit(1)
