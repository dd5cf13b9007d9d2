#!/usr/bin/env python3
"""Differing points of an equivalence run that must fail"""

import argparse
import fnmatch
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of the run")
    parser.add_argument("--allow", action="append", required=True,
                        help="pattern of register names whose data may differ")
    args = parser.parse_args()

    # read the verdict and the differences
    path = pathlib.Path(args.report)
    if not path.is_file():
        print(f"eqcheck points: FAILED: {path} is missing")
        return 1
    report = json.loads(path.read_text())
    comparison = report.get("comparison", {})
    differences = comparison.get("differences", [])
    print(f"eqcheck points: verdict {report.get('verdict')}, {comparison.get('differences_found')} points differ "
          f"of {comparison.get('compare_points_compared')} compared")
    if report.get("verdict") != "NOT-EQUIVALENT" or not differences:
        print("eqcheck points: FAILED: the run must find the change, and it did not")
        return 1
    if comparison.get("differences_truncated") or comparison.get("differences_found") != len(differences):
        print("eqcheck points: FAILED: the report lists only some of the differences")
        return 1

    # every differing point must be the data of an allowed register
    outside = []
    for difference in differences:
        point = difference.get("candidate", "")
        register = point.rsplit(":", 1)[0].split("$")[0]
        if not point.endswith(":data") or not any(fnmatch.fnmatchcase(register, pattern) for pattern in args.allow):
            outside.append(point)
        else:
            print(f"eqcheck points: {register} differs, as planned")
    if outside:
        print(f"eqcheck points: FAILED: {len(outside)} points differ outside the change: {', '.join(outside[:8])}")
        return 1
    print(f"eqcheck points: passed, the {len(differences)} differing points are the planned registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
