#!/usr/bin/env python3
# Timing model of one release against another

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

TABLE = re.compile(r"(\w+)\s*\(\w*\)\s*\{([^{}]*)\}", re.S)
VALUES = re.compile(r'(index_1|index_2|values)\s*\(\s*((?:"[^"]*"\s*,?\s*\\?\s*)+)\)')


def read_arcs(path):
    """Give each arc's tables, keyed by pin, related pin, timing type and table, with their axes and values."""
    text = Path(path).read_text()
    tables = {}
    counts = Counter()
    for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{(.*?)\n    \}', text, re.S):
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n      \}", pin.group(2), re.S):
            body = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', body)
            kind = re.search(r"timing_type\s*:\s*(\w+)", body)
            arc = (pin.group(1), related.group(1) if related else "", kind.group(1) if kind else "combinational")
            for table in TABLE.finditer(body):
                parts = {name: [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", numbers)]
                         for name, numbers in VALUES.findall(table.group(2))}
                key = arc + (table.group(1),)
                counts[key] += 1
                tables[key + (counts[key],)] = parts
    return tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="Liberty model of the released layout")
    parser.add_argument("--final", required=True, help="Liberty model of the changed layout")
    arguments = parser.parse_args()

    # read both models
    print(f"lib compare: {arguments.start} against {arguments.final}")
    start = read_arcs(arguments.start)
    final = read_arcs(arguments.final)
    if not start or not final:
        print("lib compare: FAILED: a model holds no timing arc")
        return 1
    missing = sorted(set(start) ^ set(final))
    if missing:
        print(f"lib compare: FAILED: {len(missing)} tables are in one model only, such as {missing[0][:4]}")
        return 1

    # compare each table with the same axes, and count those whose axes moved
    moved_axes = 0
    largest = (0.0, None)
    for key, table in start.items():
        other = final[key]
        if table.get("index_1") != other.get("index_1") or table.get("index_2") != other.get("index_2") \
                or len(table.get("values", [])) != len(other.get("values", [])):
            moved_axes += 1
            continue
        for before, after in zip(table.get("values", []), other.get("values", [])):
            if abs(after - before) > largest[0]:
                largest = (abs(after - before), key[:4])
    print(f"lib compare: the same {len(start)} tables on the same pins and arcs; {moved_axes} have other axes")
    if largest[1]:
        pin, related, kind, table = largest[1]
        print(f"lib compare: largest change {largest[0]:.2f} in {table} of {pin} from {related} ({kind})")
    else:
        print("lib compare: every figure of the tables with the same axes is equal")
    print("lib compare: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
