#!/usr/bin/env python3
"""Restore end probe tally"""

import re
import sys
from collections import defaultdict

FIGURE = re.compile(r"^FIGURE (?P<name>[^:]+): (?P<values>.*)$")
VALUE = re.compile(r"(-?\d+) \((\d+)\)")
SHOWN = 12
SUMMARY = re.compile(r"^probe: (\d+) restores, (\d+) outside the specification's figures, (\d+) bench failures$")


def main():
    figures = defaultdict(lambda: defaultdict(int))
    restores = 0
    outside = []

    # add up the figures of every log
    for path in sys.argv[1:]:
        print(f"tally: reading {path}")
        finished = False
        with open(path) as log:
            for line in log:
                line = line.rstrip("\n")
                match = FIGURE.match(line)
                if match:
                    pairs = VALUE.findall(match["values"])
                    if " ".join(f"{v} ({c})" for v, c in pairs) != match["values"]:
                        sys.exit(f"tally: unparsed figure line in {path}: {line}")
                    for value, count in pairs:
                        figures[match["name"]][int(value)] += int(count)
                    continue
                if line.startswith("OUTSIDE"):
                    outside.append(line)
                    continue
                match = SUMMARY.match(line)
                if match:
                    restores += int(match[1])
                    finished = True
        if not finished:
            sys.exit(f"tally: {path} has no summary line")

    # print them, the restores outside the specification's figures last
    print(f"tally: {restores} restores")
    for name, values in figures.items():
        ordered = sorted(values)
        spread = " ".join(f"{value} ({values[value]})" for value in ordered[:SHOWN])
        if len(ordered) > SHOWN:
            rest = sum(values[value] for value in ordered[SHOWN:])
            spread += f", {rest} more from {ordered[SHOWN]} to {ordered[-1]}"
        print(f"  {name}: {spread}")
    for line in outside:
        print(f"  {line}")
    print(f"tally: {len(outside)} figures outside the specification's bounds")


if __name__ == "__main__":
    main()
