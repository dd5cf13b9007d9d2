#!/usr/bin/env python3
# Start layout check against the recorded release DEF

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the rebuilt start layout")
    parser.add_argument("--record", required=True, help="SHA-256 of the released DEF, as sha256sum writes it")
    arguments = parser.parse_args()

    # read the recorded checksum
    words = Path(arguments.record).read_text().split()
    if len(words) != 2 or len(words[0]) != 64:
        print(f"start check: FAILED: {arguments.record} does not hold one SHA-256 line")
        return 1
    recorded = words[0]

    # hash the rebuilt DEF
    print(f"start check: hashing {arguments.def_file}")
    digest = hashlib.sha256(Path(arguments.def_file).read_bytes()).hexdigest()
    if digest != recorded:
        print(f"start check: FAILED: {arguments.def_file} has SHA-256 {digest}, the release has {recorded}")
        return 1
    print(f"start check: {arguments.def_file} equals the released DEF ({digest[:12]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
