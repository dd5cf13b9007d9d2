#!/usr/bin/env python3
# Cells and threshold share of each stage

import argparse
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="DEF of each stage, in flow order")
    arguments = parser.parse_args()

    # count the cells of each DEF by threshold, taps and fill left out
    failed = False
    for path in arguments.defs:
        text = Path(path).read_text()
        start = text.find("\nCOMPONENTS")
        end = text.find("END COMPONENTS", start)
        if start < 0 or end < 0:
            print(f"stage cells: FAILED: {path} has no COMPONENTS section")
            failed = True
            continue
        counts = {"L": 0, "R": 0, "SL": 0}
        for match in re.finditer(r"^\s*- \S+ (\S+)", text[start:end], re.M):
            flavor = FLAVOR.search(match.group(1))
            if flavor and not PHYSICAL.match(match.group(1)):
                counts[flavor.group(1)] += 1
        total = sum(counts.values())
        if not total:
            print(f"stage cells: FAILED: {path} holds no standard cell")
            failed = True
            continue
        print(f"stage cells: {path}: {total} cells, LVT {100 * counts['L'] / total:.1f}%, "
              f"RVT {100 * counts['R'] / total:.1f}%, SLVT {100 * counts['SL'] / total:.1f}%")
    if failed:
        print("stage cells: FAILED")
        return 1
    print("stage cells: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
