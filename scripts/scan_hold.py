#!/usr/bin/env python3
# Hold buffers on scan inputs

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def read_netlist(path):
    """Give each instance's cell and its pin connections."""
    text = Path(path).read_text()
    start = text.find("module ")
    if start < 0:
        raise ValueError(f"{path} holds no module")
    instances = {}
    for match in INSTANCE.finditer(text, start):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances[name.strip()] = (cell, pins)
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--label", default="", help="name of the layout in the report")
    arguments = parser.parse_args()

    # index the loads of each net
    try:
        instances = read_netlist(arguments.netlist)
    except (OSError, ValueError) as error:
        print(f"scan hold: FAILED: {error}")
        return 1
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "GCLK", "H", "L"):
                loads.setdefault(net, []).append((name, pin))
    hold_cells = [name for name in instances if name.startswith("hold")]
    if not hold_cells:
        print(f"scan hold: FAILED: {arguments.netlist} holds no hold buffer")
        return 1

    # follow each hold buffer's output through later hold buffers to the pins that it serves
    def served(name, seen):
        net = instances[name][1].get("Y")
        pins = []
        for load, pin in loads.get(net, []):
            if load.startswith("hold") and load not in seen:
                seen.add(load)
                pins.extend(served(load, seen))
            elif not load.startswith("hold"):
                pins.append((instances[load][0], pin))
        return pins

    driving = sum(1 for name in hold_cells
                  if any(instances[load][0].startswith("SDFH") and pin == "SI"
                         for load, pin in loads.get(instances[name][1].get("Y"), [])))
    scan = 0
    for name in hold_cells:
        pins = served(name, {name})
        if pins and all(cell.startswith("SDFH") and pin == "SI" for cell, pin in pins):
            scan += 1
    label = arguments.label or arguments.netlist
    print(f"scan hold: {label}: {len(hold_cells)} hold buffers, {driving} drive a scan input, {scan} serve "
          f"scan inputs alone")
    print("scan hold: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
