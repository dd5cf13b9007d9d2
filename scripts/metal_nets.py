#!/usr/bin/env python3
# Rerouted nets of a metal-only change

import argparse
import re
import sys
from pathlib import Path

ROUTE = re.compile(r"(?:ROUTED|NEW) (M\d+)")
VIA = re.compile(r"\)\s+(V[A-Z]*(\d)(\d)\w*)")


def read_nets(path):
    """Give each net of a DEF with its connections and its wiring."""
    text = Path(path).read_text()
    nets = {}
    for section in ("NETS", "SPECIALNETS"):
        start = text.find(f"\n{section} ")
        if start < 0:
            continue
        end = text.index(f"END {section}", start)
        for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[start:end], re.M | re.S):
            body = match.group(2)
            split = body.find("+ ROUTED")
            pins = body if split < 0 else body[:split]
            wiring = "" if split < 0 else body[split:]
            nets[(section, match.group(1))] = (" ".join(pins.split()), " ".join(wiring.split()))
    if not nets:
        sys.exit(f"metal nets: FAILED: {path} has no nets")
    return nets


def layers_of(wiring):
    layers = set(ROUTE.findall(wiring))
    for _, lower, upper in VIA.findall(wiring):
        layers.add(f"V{lower}")
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the released layout")
    parser.add_argument("--final", required=True, help="DEF of the changed layout")
    parser.add_argument("--record", required=True, help="record of the metal stage, which lists the touched nets")
    parser.add_argument("--held", required=True, help="layers that no changed wire may use, by comma or space")
    arguments = parser.parse_args()

    # read the touched nets and both layouts
    touched = {line.split()[1] for line in Path(arguments.record).read_text().splitlines()
               if line.startswith("net ")}
    if not touched:
        print(f"metal nets: FAILED: {arguments.record} lists no touched net")
        return 1
    held = set(arguments.held.replace(",", " ").split())
    print(f"metal nets: {len(touched)} touched nets, held layers {' '.join(sorted(held))}")
    start = read_nets(arguments.start)
    final = read_nets(arguments.final)

    # compare every net
    failures = []
    changed = []
    for key in sorted(set(start) | set(final)):
        section, name = key
        before = start.get(key, ("", ""))
        after = final.get(key, ("", ""))
        if before == after:
            continue
        changed.append(name)
        if name not in touched:
            failures.append(f"{section.lower()} {name} changed but was not touched")
            continue
        used = (layers_of(before[1]) | layers_of(after[1])) & held
        if used:
            failures.append(f"{name} has wiring on held layers {' '.join(sorted(used))}")
    print(f"metal nets: {len(changed)} nets differ from the start: {' '.join(changed)}")
    untouched = sorted(touched - set(changed))
    if untouched:
        print(f"metal nets: touched nets whose wiring is unchanged: {' '.join(untouched)}")
    for failure in failures:
        print(f"metal nets: FAIL {failure}")
    if failures:
        print(f"metal nets: FAILED, {len(failures)} problems")
        return 1
    print("metal nets: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
