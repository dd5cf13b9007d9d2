#!/usr/bin/env python3
# ECO layout check: power grid and abstract against the start

import argparse
import re
import sys
from pathlib import Path


def section(text, name, path):
    """Give the lines of one DEF section, from its header to its END line."""
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        return None
    return [line.strip() for line in match.group(1).splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start-lef", help="abstract of the start layout")
    parser.add_argument("--lef", help="abstract of the ECO layout")
    arguments = parser.parse_args()
    failures = []

    # compare the supply nets, wire by wire
    print(f"eco check: supply nets of {arguments.def_file} against {arguments.start_def}")
    start_text = Path(arguments.start_def).read_text()
    text = Path(arguments.def_file).read_text()
    start_grid = section(start_text, "SPECIALNETS", arguments.start_def)
    grid = section(text, "SPECIALNETS", arguments.def_file)
    if start_grid is None or grid is None:
        failures.append("a DEF has no SPECIALNETS section")
    elif start_grid != grid:
        differing = sum(1 for old, new in zip(start_grid, grid) if old != new) + abs(len(start_grid) - len(grid))
        first = next((index for index, (old, new) in enumerate(zip(start_grid, grid)) if old != new),
                     min(len(start_grid), len(grid)))
        failures.append(f"the power grid differs in {differing} of {len(start_grid)} lines, first at line {first + 1} "
                        f"of the section")
    else:
        print(f"eco check: power grid equal, {len(grid)} lines")

    # compare the abstracts
    if bool(arguments.start_lef) != bool(arguments.lef):
        failures.append("give both abstracts or neither")
    elif arguments.lef:
        print(f"eco check: abstract {arguments.lef} against {arguments.start_lef}")
        start_lines = Path(arguments.start_lef).read_text().splitlines()
        lines = Path(arguments.lef).read_text().splitlines()
        if not any(line.startswith("MACRO ") for line in lines):
            failures.append(f"{arguments.lef} holds no MACRO")
        elif start_lines != lines:
            changed = sum(1 for old, new in zip(start_lines, lines) if old != new) + abs(len(start_lines) - len(lines))
            failures.append(f"the abstract differs in {changed} lines")
        else:
            print(f"eco check: abstract equal, {len(lines)} lines")

    for failure in failures:
        print(f"eco check: FAILED: {failure}")
    if failures:
        return 1
    print("eco check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
