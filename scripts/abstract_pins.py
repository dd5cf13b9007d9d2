#!/usr/bin/env python3
# Abstract pin check against a recorded release

import argparse
import hashlib
import re
import sys
from pathlib import Path


def pin_blocks(text):
    """Give each PIN block of the abstract, white space folded, in the order written."""
    blocks = []
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        lines = [" ".join(line.split()) for line in match.group(0).splitlines() if line.strip()]
        blocks.append((match.group(1), "\n".join(lines)))
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the layout")
    parser.add_argument("--record", required=True, help="pin count and SHA-256 of the released abstract's pins")
    parser.add_argument("--write", action="store_true", help="write the record from this abstract instead")
    arguments = parser.parse_args()

    # digest the pin blocks
    text = Path(arguments.lef).read_text()
    if not re.search(r"^MACRO \S+", text, re.M):
        print(f"abstract pins: FAILED: {arguments.lef} holds no MACRO")
        return 1
    blocks = pin_blocks(text)
    if not blocks:
        print(f"abstract pins: FAILED: {arguments.lef} holds no PIN block")
        return 1
    digest = hashlib.sha256("\n".join(block for _, block in blocks).encode()).hexdigest()
    print(f"abstract pins: {len(blocks)} pins in {arguments.lef}, SHA-256 {digest[:12]}")

    # write or compare the record
    if arguments.write:
        Path(arguments.record).write_text(f"# written by scripts/abstract_pins.py --write from {arguments.lef}\n"
                                          f"{len(blocks)} {digest}\n")
        print(f"abstract pins: record written to {arguments.record}")
        return 0
    lines = [line for line in Path(arguments.record).read_text().splitlines() if not line.startswith("#")]
    words = " ".join(lines).split()
    if len(words) != 2 or not words[0].isdigit() or len(words[1]) != 64:
        print(f"abstract pins: FAILED: {arguments.record} does not hold a count and one SHA-256")
        return 1
    if int(words[0]) != len(blocks) or words[1] != digest:
        print(f"abstract pins: FAILED: {len(blocks)} pins with SHA-256 {digest[:12]}, the release has "
              f"{words[0]} pins with {words[1][:12]}")
        return 1
    print("abstract pins: every pin shape, layer and direction equals the release's")
    print("abstract pins: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
