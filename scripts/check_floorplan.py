#!/usr/bin/env python3
"""Floorplan and scan check."""

import argparse
import os
import pathlib
import re
import sys
import tomllib

EDGE_OF_PORT = [
    ("west", re.compile(r"^(reg_in|replay)_")),
    ("south", re.compile(r"^mem_")),
    ("east", re.compile(r"^drain_")),
    ("north", re.compile(r"^(axi_|clk$|rst_n$|ctl_rst_n$|ctl_phase$|scan_)")),
]
ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R270", "W": "R90", "FE": "MYR90", "FW": "MXR90"}
OUTPUT_PINS = {"QN", "Q", "Y", "GCLK", "CON", "SN", "H", "L"}
SPEC_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
# starting utilization of the outline fixed at RTL freeze, and the change that synthesis noise
# of the frozen RTL may bring
FROZEN_UTILIZATION = 52.2
FROZEN_TOLERANCE = 0.5
SITE_WIDTH = 0.054
LEAST_CHANNEL = 14.0


def read_settings(path):
    """The plain 'set name value' lines of the flow settings."""
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
        if match and "$" not in match.group(2):
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def def_sections(text):
    """Statements of each DEF section, a statement being the words from '-' to ';'."""
    sections = {}
    for match in re.finditer(r"^\s*(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^\s*END\s+\1",
                             text, re.S | re.M):
        body = match.group(2)
        sections[match.group(1)] = [statement.split() for statement in re.split(r";\s*\n", body)
                                    if statement.strip().startswith("-")]
    return sections


class Layout:
    def __init__(self, path):
        text = pathlib.Path(path).read_text()
        self.scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = [float(value) / self.scale for value in
               re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = die
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                                 text, re.M):
            x, y, count, step = (int(value) for value in match.groups())
            self.rows.append((x / self.scale, y / self.scale, (x + count * step) / self.scale))
        sections = def_sections(text)
        self.components = {}
        for words in sections.get("COMPONENTS", []):
            name, master = words[1], words[2]
            location, orient = None, None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                    location = (float(words[index + 2]) / self.scale, float(words[index + 3]) / self.scale)
                    orient = words[index + 5]
            self.components[name] = (master, location, orient)
        self.pins = {}
        for words in sections.get("PINS", []):
            name = words[1]
            layer, location, use = None, None, "SIGNAL"
            for index, word in enumerate(words):
                if word == "LAYER":
                    layer = words[index + 1]
                if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                    location = (float(words[index + 2]) / self.scale, float(words[index + 3]) / self.scale)
                if word == "USE":
                    use = words[index + 1]
            self.pins[name] = (layer, location, use)
        self.nets = {}
        for words in sections.get("NETS", []):
            members = []
            for index, word in enumerate(words):
                if word == "(" and index + 2 < len(words):
                    members.append((words[index + 1], words[index + 2]))
            self.nets[words[1]] = members
        self.supply_layers = set()
        for words in sections.get("SPECIALNETS", []):
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                    self.supply_layers.add(words[index + 1])


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, text):
        if not condition:
            self.failures += 1
            print(f"FAIL {text}")
        return condition

    def note(self, text):
        print(f"     {text}")


def box_of(layout, sizes, name):
    master, location, orient = layout.components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (location[0], location[1], location[0] + width, location[1] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_floorplan(check, layout, sizes, settings, macros):
    # the die is the block's boundary that integration reads, and is twice as wide as tall
    die_width, die_height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    check.note(f"die {die_width:.2f} x {die_height:.2f} um, {die_width * die_height:.1f} um2")
    check.expect(abs(die_width - 2 * die_height) <= SITE_WIDTH + 1e-6,
                 f"die {die_width:.3f} x {die_height:.3f} um is not twice as wide as tall within one site")
    margin_x = float(settings["core_margin_x"][0])
    margin_y = float(settings["core_margin_y"][0])
    core = (layout.die[0] + margin_x, layout.die[1] + margin_y, layout.die[2] - margin_x, layout.die[3] - margin_y)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    check.note(f"core {core_width:.2f} x {core_height:.2f} um")
    check.expect(abs(core_width / core_height - 2.0) < 0.01, f"core aspect {core_width / core_height:.3f}, not 2")
    frozen = (float(settings["core_width"][0]), float(settings["core_height"][0]))
    check.expect(abs(core_width - frozen[0]) < 0.001 and abs(core_height - frozen[1]) < 0.001,
                 f"core {core_width:.3f} x {core_height:.3f} um is not the frozen {frozen[0]} x {frozen[1]} um")
    rows = layout.rows
    if check.expect(rows, "the floorplan has no rows"):
        row_box = (min(row[0] for row in rows), min(row[1] for row in rows),
                   max(row[2] for row in rows), max(row[1] for row in rows) + 0.27)
        check.expect(all(row_box[index] >= core[index] - 0.001 for index in (0, 1))
                     and all(row_box[index] <= core[index] + 0.001 for index in (2, 3)),
                     f"rows span {row_box}, outside the core {core}")
    check.expect(abs(float(settings["core_utilization"][0]) * 100 - SPEC_UTILIZATION) < 0.01,
                 f"settings give utilization {settings['core_utilization'][0]}, not {SPEC_UTILIZATION / 100}")

    # count the scan flops at their own size, and leave the taps out
    cell_area = 0.0
    macro_area = 0.0
    for name, (master, _, _) in layout.components.items():
        width, height = sizes[master]
        if name in macros:
            macro_area += width * height
        elif not master.startswith("TAPCELL"):
            cell_area += width * height
    utilization = 100 * (cell_area + macro_area) / (core_width * core_height)
    check.note(f"starting utilization {utilization:.2f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)")
    check.expect(abs(utilization - SPEC_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"starting utilization {utilization:.2f}% is not within {UTILIZATION_TOLERANCE} of {SPEC_UTILIZATION}%")
    check.expect(abs(utilization - FROZEN_UTILIZATION) <= FROZEN_TOLERANCE,
                 f"starting utilization {utilization:.2f}% is not within {FROZEN_TOLERANCE} of the frozen "
                 f"{FROZEN_UTILIZATION}%")
    return core


def check_macros(check, layout, sizes, settings, macros, core):
    halo = float(settings["macro_halo"][0])
    check.expect(halo > 0, "the settings keep no halo round the macros")
    boxes = {name: box_of(layout, sizes, name) for name in macros}
    check.expect(len(macros) == 20, f"{len(macros)} macros, not 20")
    for name in macros:
        orient = ORIENT_NAMES.get(layout.components[name][2], layout.components[name][2])
        check.expect(orient in ("R0", "MY"), f"macro {name} is {orient}, not R0 or MY")

    # keep-outs: no row and no cell within the halo of a macro
    grown = {name: (box[0] - halo + 0.001, box[1] - halo + 0.001, box[2] + halo - 0.001, box[3] + halo - 0.001)
             for name, box in boxes.items()}
    row_height = 0.27
    crowded_rows = sum(1 for x_low, y, x_high in layout.rows
                       for box in grown.values() if overlaps((x_low, y, x_high, y + row_height), box))
    check.expect(crowded_rows == 0, f"{crowded_rows} row pieces lie within {halo} um of a macro")
    crowded_cells = 0
    for name, (master, location, _) in layout.components.items():
        if name in macros or location is None or master not in sizes:
            continue
        width, height = sizes[master]
        cell = (location[0], location[1], location[0] + width, location[1] + height)
        crowded_cells += any(overlaps(cell, box) for box in grown.values())
    check.expect(crowded_cells == 0, f"{crowded_cells} cells lie within {halo} um of a macro")

    # banks: pairs facing a shared channel, and the east array mirroring the west
    banks = {}
    for name in macros:
        match = re.search(r"gen_slice\\?\[(\d+)\\?\]", name)
        if match and layout.components[name][0] == "fakeram7_256x34":
            banks[int(match.group(1))] = name
    check.expect(sorted(banks) == list(range(16)), f"banks found: {sorted(banks)}")
    for index in range(8):
        if index not in banks or index + 8 not in banks:
            continue
        west, east = boxes[banks[index]], boxes[banks[index + 8]]
        mirrored = abs((west[0] + east[2]) - (core[0] + core[2])) < 0.01 and abs(west[1] - east[1]) < 0.01
        check.expect(mirrored, f"banks {index} and {index + 8} do not lie at mirrored places")
    for name in banks.values():
        box = boxes[name]
        facing_east = ORIENT_NAMES.get(layout.components[name][2]) == "MY"
        partners = [other for other in banks.values() if other != name
                    and abs(boxes[other][1] - box[1]) < 0.01
                    and (boxes[other][0] >= box[2] if facing_east else boxes[other][2] <= box[0])]
        if not check.expect(partners, f"bank {name} faces no other bank"):
            continue
        nearest = min(partners, key=lambda other: abs(boxes[other][0] - box[0]))
        channel = boxes[nearest][0] - box[2] if facing_east else box[0] - boxes[nearest][2]
        partner_faces = ORIENT_NAMES.get(layout.components[nearest][2]) == ("R0" if facing_east else "MY")
        check.expect(partner_faces and channel >= LEAST_CHANNEL,
                     f"bank {name} shares no channel of {LEAST_CHANNEL} um with a bank facing it ({channel:.2f} um)")


def check_pins(check, layout):
    die = layout.die
    for name, (layer, location, use) in layout.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if not check.expect(location is not None, f"pin {name} is not placed"):
            continue
        x, y = location
        edges = {"west": abs(x - die[0]) < 0.5, "east": abs(x - die[2]) < 0.5,
                 "south": abs(y - die[1]) < 0.5, "north": abs(y - die[3]) < 0.5}
        base = re.sub(r"\\?\[\d+\\?\]$", "", name)
        wanted = [edge for edge, pattern in EDGE_OF_PORT if pattern.search(base)]
        if check.expect(wanted, f"pin {name} belongs to no interface"):
            check.expect(edges[wanted[0]], f"pin {name} is not on the {wanted[0]} edge")
    if "clk" in layout.pins and layout.pins["clk"][1]:
        middle = (die[0] + die[2]) / 2
        check.expect(abs(layout.pins["clk"][1][0] - middle) < 5.0, "clk is not at the north center")


def pin_order(layout):
    """Signal pins of each edge, west and east from the north, north and south from the west."""
    die = layout.die
    edges = {"west": [], "east": [], "north": [], "south": []}
    for name, (_, location, use) in layout.pins.items():
        if use in ("POWER", "GROUND") or location is None:
            continue
        x, y = location
        if abs(x - die[0]) < 0.5:
            edges["west"].append((-y, name))
        elif abs(x - die[2]) < 0.5:
            edges["east"].append((-y, name))
        elif abs(y - die[3]) < 0.5:
            edges["north"].append((x, name))
        elif abs(y - die[1]) < 0.5:
            edges["south"].append((x, name))
    return {edge: [name.replace("\\", "") for _, name in sorted(pins)] for edge, pins in edges.items()}


def check_pin_order(check, layout, path):
    """Pins keep the edge and order of their recorded places."""
    wanted = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if not check.expect(len(words) == 6 and words[0] in ("west", "east", "north", "south"),
                            f"pin place line not understood: {line[:60]}"):
            continue
        wanted.setdefault(words[0], []).append(words[1])
    check.expect(sorted(wanted) == ["east", "north", "south", "west"], f"pin places give edges {sorted(wanted)}")
    found = pin_order(layout)
    for edge, names in wanted.items():
        if names == found[edge]:
            check.note(f"{edge} edge: {len(names)} pins in the recorded order")
            continue
        first = next((index for index, (one, other) in enumerate(zip(names, found[edge])) if one != other),
                     min(len(names), len(found[edge])))
        check.expect(False, f"{edge} edge: {len(found[edge])} pins, order differs from the record at place {first}")


def check_layers(check, layout, settings, limits):
    routing = limits.get("routing", {})
    top, top_supply = routing.get("top_layer"), routing.get("top_supply_layer")
    signal_top = settings["signal_layers"][0].split("-")[-1]
    clock_top = settings["clock_layers"][0].split("-")[-1]
    check.expect(signal_top == top, f"signal routing ends on {signal_top}, the limit is {top}")
    check.expect(clock_top == top, f"clock routing ends on {clock_top}, the limit is {top}")
    level = {f"M{number}": number for number in range(1, 10)}
    for name, (layer, _, use) in layout.pins.items():
        if use in ("POWER", "GROUND"):
            check.expect(layer == top_supply, f"supply pin {name} is on {layer}, not {top_supply}")
        elif layer is not None:
            check.expect(level.get(layer, 99) <= level[top], f"pin {name} is on {layer}, above {top}")
    check.expect({"M8", "M9"} <= layout.supply_layers, f"supply straps on {sorted(layout.supply_layers)}, not M8 and M9")
    check.expect(settings["pin_layer_supply"][0] == top_supply, "supply pins are not set on the top supply layer")


def trace_chains(check, layout, settings):
    loads = {}
    drivers = {}
    for net, members in layout.nets.items():
        for inst, pin in members:
            if inst == "PIN":
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, members in layout.nets.items():
        for member in members:
            net_of[member] = net
    masters = {name: component[0] for name, component in layout.components.items()}

    def is_buffer(inst):
        return re.match(r"^(BUF|INV|HB)", masters.get(inst, "")) is not None

    def successors(net):
        """Scan inputs and scan_out ports behind a net, through buffers and inverters."""
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            found += [("PIN", pin) for inst, pin in layout.nets.get(current, []) if inst == "PIN" and pin.startswith("scan_out")]
            for inst, pin in loads.get(current, []):
                if pin == "SI":
                    found.append((inst, pin))
                elif is_buffer(inst) and (inst, "Y") in net_of:
                    pending.append(net_of[(inst, "Y")])
        return found

    def origin(net):
        """The port or cell that drives a net, through buffers and inverters."""
        for _ in range(20):
            ports = [pin for inst, pin in layout.nets.get(net, []) if inst == "PIN"]
            if net not in drivers:
                return ("PIN", ports[0]) if ports else None
            inst, _ = drivers[net]
            if not is_buffer(inst):
                return (inst, None)
            net = net_of.get((inst, "A"))
            if net is None:
                return None
        return None

    first_stages = set()
    for name, master in masters.items():
        if master.startswith("SDFH") and (name, "D") in net_of:
            source = origin(net_of[(name, "D")])
            if source and source[0] == "PIN" and source[1] in ("rst_n", "ctl_rst_n"):
                first_stages.add(name)

    chain_count = int(settings["scan_chain_count"][0])
    lengths = []
    seen = set()
    for chain in range(chain_count):
        port = f"scan_in[{chain}]"
        net = net_of.get(("PIN", port))
        if not check.expect(net, f"{port} drives nothing"):
            continue
        length = 0
        last = None
        while True:
            after = successors(net)
            if not check.expect(len(after) == 1, f"chain {chain} forks or breaks after {last or port}: {after[:4]}"):
                break
            inst, pin = after[0]
            if inst == "PIN":
                check.expect(pin == f"scan_out[{chain}]", f"chain {chain} ends on {pin}")
                break
            if not check.expect(inst not in seen, f"chain {chain} meets {inst} twice"):
                break
            seen.add(inst)
            length += 1
            last = inst
            net = net_of.get((inst, "QN"))
            if not check.expect(net, f"{inst} drives nothing"):
                break
        check.expect(last not in first_stages, f"chain {chain} ends on the synchronizer stage {last}")
        lengths.append(length)
    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    check.expect(seen == scan_flops, f"{len(scan_flops - seen)} scan flops are on no chain")
    if lengths and min(lengths) > 0:
        spread = max(lengths) / min(lengths) - 1
        check.note(f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, spread {100 * spread:.1f}%")
        check.expect(spread <= float(settings["scan_balance"][0]), f"chains differ by {100 * spread:.1f}%")
    check.expect(len(lengths) == chain_count == 16, f"{len(lengths)} chains, not 16")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--pin-places", required=True, help="recorded pin places, whose order by edge must hold")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    limits = tomllib.loads(pathlib.Path(args.limits).read_text())
    lef_dir = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    sizes = read_lef_sizes(sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(lef_dir.glob("fake*.lef")))
    check = Checker()

    print(f"check floorplan: {args.floorplan}")
    floorplan = Layout(args.floorplan)
    macros = {name for name, (master, _, _) in floorplan.components.items() if master.startswith("fake")}
    core = check_floorplan(check, floorplan, sizes, settings, macros)

    print(f"check placed design: {args.placed}")
    placed = Layout(args.placed)
    macros = {name for name, (master, _, _) in placed.components.items() if master.startswith("fake")}
    check_macros(check, placed, sizes, settings, macros, core)
    check_pins(check, placed)
    check_pin_order(check, placed, args.pin_places)
    check_layers(check, placed, settings, limits)
    trace_chains(check, placed, settings)

    if check.failures:
        print(f"check floorplan: {check.failures} failed")
        sys.exit(1)
    print("check floorplan: passed")


if __name__ == "__main__":
    main()
