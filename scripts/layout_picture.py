#!/usr/bin/env python3
"""Layout picture of gctx"""

import argparse
import os
import pathlib
import re
import sys
import time

try:
    import klayout.db as db
    import klayout.lay as lay
    import klayout.tl as tl
except ImportError:
    sys.exit("layout picture: ERROR: no klayout module in this Python, run the script with $PYTHON_EXE")

TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEFS = [f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "R", "SL")]
MACRO_LEFS = [f"{master}.lef" for master in
              ("fakeram7_256x34", "fakeram7_64x28", "fakeram7_64x256", "fakeregfile_64x64")]

# name the macro groups
BANK = re.compile(r"^gen_slice\[(\d+)\]\.u_slice\.u_sram\.u_macro$")
BANK_COUNT = 16
NAMED_MACROS = {
    "u_staging.u_sram_even.u_macro": ("staging A", "staging"),
    "u_staging.u_sram_odd.u_macro": ("staging B", "staging"),
    "u_intake.u_map.u_macro": ("page map", "page_map"),
}
BITMAP = re.compile(r"^u_bitmap\.")

# name the interfaces of the signal pins, in edge label order (west labels read upward)
INTERFACES = [
    ("replay", re.compile(r"^replay_"), "#2a9d8f"),
    ("intake", re.compile(r"^reg_in_"), "#1f5fa8"),
    ("memory client", re.compile(r"^mem_"), "#c0392b"),
    ("drain pairs", re.compile(r"^drain_"), "#8e44ad"),
    ("AXI4-Lite", re.compile(r"^axi_"), "#d35400"),
    ("clock", re.compile(r"^(clk|ctl_phase)$"), "#2e7d32"),
    ("resets", re.compile(r"^(rst_n|ctl_rst_n)$"), "#7a5c00"),
    ("scan", re.compile(r"^scan_"), "#c2185b"),
]
POWER_PINS = {"VDD", "VSS"}

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
SPARE = re.compile(r"^spare_(\d+)_")
MACRO_GATE = re.compile(r"\.(u_sram\w*|u_map)\.u_(clock|read|write)_gate\.u_cell$")
MACRO_GATE_COUNT = 21
VIA_PREFIX = "VIA_"
ROUTING_LAYERS = [
    ("M2", "#4e79a7"), ("M3", "#59a14f"), ("M4", "#e15759"),
    ("M5", "#f28e2b"), ("M6", "#9c6fb0"), ("M7", "#3fa7a0"),
]
MACRO_STYLE = {
    "bank": ("#f4e6c8", "#8a5a00"),
    "staging": ("#dcefd6", "#2f6f2a"),
    "bitmap": ("#eadcf2", "#6a3d8f"),
    "page_map": ("#f6dada", "#9b2d2d"),
}

REGION_FILL = "#f7efdc"
LOGIC_FILL = "#b3bac5"
REGISTER_FILL = "#6f8fbf"
SPARE_FILL = "#e0301e"
SPARE_FRAME = "#7a1008"
SPARE_GROWTH = 1.2
USED_FILL = "#ffd400"
USED_FRAME = "#101010"
USED_GROWTH = 2.4
GATE_FILL = "#00b0f0"
GATE_FRAME = "#101010"
REROUTED_FILL = "#ff00c8"
REROUTED_GROWTH = 0.35
ROUTED_CELL_FILL = "#eceef1"
ROUTED_MACRO_FRAME = "#101010"
LABEL_COLOR = "#1a1a1a"

# sizes in microns
DBU = 0.001
TEXT_HEIGHT = 6.0
LEGEND_HEIGHT = 5.0
PIN_LENGTH = 3.0
PIN_WIDTH = 0.35
MARGIN = 12.0

# capitals of the text font, as a share of its height
CAP_HEIGHT = 0.7

PLACED_OVERSAMPLING = 2

# Draw the routed picture without antialiasing, because on wires narrower than a pixel it
# triples the file and shows nothing more.
ROUTED_OVERSAMPLING = 1


class PictureError(Exception):
    pass


def say(message):
    print(f"layout picture: {message}", flush=True)


def um(value):
    return round(value / DBU)


def read_lef_masters(paths):
    """Size and class of every master, in microns."""
    masters = {}
    for path in paths:
        master = None
        for line in path.read_text().splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                masters[master] = {"size": None, "class": None}
            elif master and words[:1] == ["CLASS"] and masters[master]["class"] is None:
                masters[master]["class"] = " ".join(words[1:])
            elif master and words[:1] == ["SIZE"] and len(words) >= 4:
                masters[master]["size"] = (float(words[1]), float(words[3]))
            elif master and words[:1] == ["ORIGIN"] and (float(words[1]), float(words[2])) != (0.0, 0.0):
                raise PictureError(f"{path}: master {master} has an origin other than 0 0")
            elif master and words == ["END", master]:
                if None in masters[master].values():
                    raise PictureError(f"{path}: master {master} has no CLASS or SIZE")
                master = None
    return masters


def read_def_floor(path):
    """Die and core boxes, in database units, from the header of the DEF."""
    die, rows = None, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["DIEAREA"]:
                points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = points[0::2], points[1::2]
                die = db.Box(min(xs), min(ys), max(xs), max(ys))
            elif words[:1] == ["ROW"]:
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x, y, x + count * step))
            elif words[:1] == ["COMPONENTS"]:
                break
    if die is None:
        raise PictureError(f"{path}: no DIEAREA before COMPONENTS")
    if not rows:
        raise PictureError(f"{path}: no ROW before COMPONENTS")
    heights = sorted({y for _, y, _ in rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = db.Box(min(x for x, _, _ in rows), heights[0], max(end for _, _, end in rows),
                  heights[-1] + row_height)
    return die, core


def read_def_layout(path, lef_paths, routed):
    config = db.LEFDEFReaderConfiguration()
    config.net_property_name = 2
    config.lef_files = [str(lef) for lef in lef_paths]
    config.read_lef_with_def = False
    config.via_cellname_prefix = VIA_PREFIX
    config.pin_property_name = 1
    config.instance_property_name = 1
    config.produce_regions = True
    config.produce_routing = routed
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_lef_pins = False
    config.produce_placement_blockages = False
    config.produce_cell_outlines = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()

    # Silence the reader, which warns about every layer left unmapped, because the power grid
    # and the vias are left out on purpose. A master missing from the LEFs is caught later.
    tl.Logger.set_verbosity(-10)
    try:
        layout.read(str(path), options)
    except RuntimeError as error:
        raise PictureError(f"cannot read {path}: {error}")
    return layout


def macro_group(name):
    """Label and style of a macro instance, or None."""
    match = BANK.match(name)
    if match:
        return f"bank {int(match[1])}", "bank"
    if name in NAMED_MACROS:
        return NAMED_MACROS[name]
    if BITMAP.match(name):
        return "bitmap", "bitmap"
    return None


def collect_instances(layout, masters, used_names=(), mark_gates=False):
    top = layout.top_cell()
    macros, cells, registers, strays = [], [], [], []
    spares = {}
    used = []
    gates = []
    skipped = 0
    for instance in top.each_inst():
        master = instance.cell.name
        if master.startswith(VIA_PREFIX):
            continue
        if master not in masters:
            raise PictureError(f"instance {instance.property(1)} has master {master}, which no LEF defines")
        kind = masters[master]["class"]
        width, height = masters[master]["size"]
        box = instance.trans * db.Box(0, 0, um(width), um(height))
        if kind.startswith("BLOCK"):
            name = instance.property(1)
            group = macro_group(name)
            if group is None:
                strays.append(f"{name} ({master})")
            else:
                macros.append((group[0], group[1], box))
        elif kind == "CORE" and SPARE.match(instance.property(1) or ""):
            cluster = SPARE.match(instance.property(1))[1]
            spares[cluster] = spares.get(cluster, db.Box()) + box
            if instance.property(1) in used_names:
                used.append(box)
        elif kind == "CORE":
            (registers if REGISTER.match(master) else cells).append(box)
            if mark_gates and master.startswith("ICG") and MACRO_GATE.search(instance.property(1) or ""):
                gates.append(box)
        else:
            skipped += 1

    # check every group is found once
    expected = [f"bank {index}" for index in range(BANK_COUNT)]
    expected += [label for label, _ in NAMED_MACROS.values()] + ["bitmap"]
    found = [label for label, _, _ in macros]
    problems = []
    missing = [label for label in expected if label not in found]
    if missing:
        problems.append("macro group not found: " + ", ".join(missing))
    doubled = sorted({label for label in found if found.count(label) > 1})
    if doubled:
        problems.append("macro group found more than once: " + ", ".join(doubled))
    if strays:
        problems.append("macro in no group: " + ", ".join(strays))
    if problems:
        raise PictureError("; ".join(problems))
    if len(used) != len(used_names):
        raise PictureError(f"{len(used_names)} used spares named, {len(used)} found")
    if mark_gates and len(gates) != MACRO_GATE_COUNT:
        raise PictureError(f"{len(gates)} macro clock gates found, {MACRO_GATE_COUNT} expected")
    return macros, cells, registers, skipped, list(spares.values()), used, gates


def collect_pins(layout, die):
    top = layout.top_cell()
    pins = []
    for layer in layout.layer_indexes():
        if not layout.get_info(layer).name.endswith(".PIN"):
            continue
        for shape in top.shapes(layer).each():
            name = shape.property(1)
            if name is None:
                raise PictureError(f"pin shape without a name on {layout.get_info(layer).name}")
            base = name.split("[")[0]
            if base in POWER_PINS:
                continue
            interface = next((label for label, pattern, _ in INTERFACES if pattern.match(base)), None)
            if interface is None:
                raise PictureError(f"pin {name} belongs to no interface")
            box = shape.bbox()
            gaps = {
                "west": box.left - die.left, "east": die.right - box.right,
                "south": box.bottom - die.bottom, "north": die.top - box.top,
            }
            edge = min(gaps, key=gaps.get)
            if gaps[edge] != 0:
                raise PictureError(f"pin {name} is not on the die edge")
            pins.append((name, interface, edge, box))
    if not pins:
        raise PictureError("no signal pins in the DEF")
    return pins


def pin_stub(edge, box, die, length, width):
    """A short bar outside the die, across from the pin."""
    if edge in ("west", "east"):
        center = box.center().y
        half = max(box.height(), width) // 2
        if edge == "west":
            return db.Box(die.left - length, center - half, die.left, center + half)
        return db.Box(die.right, center - half, die.right + length, center + half)
    center = box.center().x
    half = max(box.width(), width) // 2
    if edge == "south":
        return db.Box(center - half, die.bottom - length, center + half, die.bottom)
    return db.Box(center - half, die.top, center + half, die.top + length)


class Canvas:
    """Display layout with one layer a style."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.generator = db.TextGenerator.default_generator()

    def layer(self, name, fill=None, frame=None, width=1, line_style=None):
        index = self.layout.layer(len(self.styles) + 1, 0, name)
        self.styles.append((index, name, fill, frame, width, line_style))
        return index

    def add(self, layer, shapes):
        self.top.shapes(layer).insert(shapes)

    def text(self, string, height, center, vertical=False):
        """Polygons of one line of text centered on a point."""
        region = self.generator.text(string, DBU, height)
        box = self.generator.text("X" * len(string), DBU, height).bbox()
        rotation = db.Trans.R90 if vertical else db.Trans.R0
        region.transform(db.Trans(-box.center().x, -box.center().y))
        region.transform(db.Trans(rotation, center.x, center.y))
        return region

    def colored_text(self, parts, height, center, vertical=False):
        """Draw a line whose parts have layers of their own. Each part is drawn as the whole line
        with the other characters turned to spaces, which keeps every character in its place
        because the font is fixed-pitch."""
        line = "".join(string for string, _ in parts)
        position = 0
        for string, layer in parts:
            masked = " " * position + string + " " * (len(line) - position - len(string))
            self.add(layer, self.text(masked, height, center, vertical))
            position += len(string)


def label_macros(canvas, macros, die, label_layer, halo_layer, routed):
    halo = db.Region()
    for label, _, box in macros:
        vertical = box.height() > box.width()
        size = canvas.text(label, TEXT_HEIGHT, db.Point(0, 0), vertical).bbox()
        if size.width() < box.width() * 0.9 and size.height() < box.height() * 0.9:
            text = canvas.text(label, TEXT_HEIGHT, box.center(), vertical)
            if routed:
                halo += text.sized(um(0.6))
        else:
            # set a label that does not fit above its macro, clear of the die edge
            size = canvas.text(label, TEXT_HEIGHT, db.Point(0, 0)).bbox()
            x = max(box.center().x, die.left + size.width() // 2 + um(1.5))
            text = canvas.text(label, TEXT_HEIGHT, db.Point(x, box.top + um(1.5) + size.height() // 2))
            halo += text.sized(um(0.6))
        canvas.add(label_layer, text)
    canvas.add(halo_layer, halo.merged())


def draw_pins(canvas, pins, die, pin_layers, word_layers, joint_layer):
    """Draw the signal pins as bars outside the die and name the interfaces of each edge."""
    length, width = um(PIN_LENGTH), um(PIN_WIDTH)
    present = {}
    for _, interface, edge, box in pins:
        canvas.add(pin_layers[interface], db.Region(pin_stub(edge, box, die, length, width)))
        present.setdefault(edge, set()).add(interface)

    for edge, interfaces in present.items():
        names = [name for name, _, _ in INTERFACES if name in interfaces]
        parts = []
        for index, name in enumerate(names):
            if index:
                parts.append((" and " if index == len(names) - 1 else ", ", joint_layer))
            parts.append((name, word_layers[name]))
        offset = length + um(1.5 + TEXT_HEIGHT * CAP_HEIGHT / 2)
        center = {
            "west": db.Point(die.left - offset, die.center().y),
            "east": db.Point(die.right + offset, die.center().y),
            "south": db.Point(die.center().x, die.bottom - offset),
            "north": db.Point(die.center().x, die.top + offset),
        }[edge]
        canvas.colored_text(parts, TEXT_HEIGHT, center, edge in ("west", "east"))


def draw_legend(canvas, entries, left, middle, label_layer):
    """Draw a row of color chips with their names."""
    x = left
    chip = um(LEGEND_HEIGHT * 0.7)
    for name, layer in entries:
        canvas.add(layer, db.Region(db.Box(x, middle - chip // 2, x + chip, middle + chip // 2)))
        x += chip + um(1.5)
        size = canvas.text(name, LEGEND_HEIGHT, db.Point(0, 0)).bbox()
        canvas.add(label_layer, canvas.text(name, LEGEND_HEIGHT, db.Point(x + size.width() // 2, middle)))
        x += size.width() + um(5.0)


def draw(die, core, macros, cells, registers, pins, regions, routing, spares, used=(), rerouted=None, gates=()):
    canvas = Canvas()
    routed = routing is not None

    # make the layers, lowest first
    region_layer = canvas.layer("tile regions", fill=REGION_FILL if not routed else None)
    cell_layer = canvas.layer("logic cells", fill=LOGIC_FILL if not routed else ROUTED_CELL_FILL)
    register_layer = canvas.layer("registers", fill=REGISTER_FILL if not routed else ROUTED_CELL_FILL)
    macro_fill = {group: canvas.layer(f"{group} fill", fill=None if routed else fill)
                  for group, (fill, _) in MACRO_STYLE.items()}
    wire_layers = {name: canvas.layer(name, fill=color) for name, color in ROUTING_LAYERS} if routed else {}
    core_layer = canvas.layer("core", frame="#606060", line_style=2)
    die_layer = canvas.layer("die", frame="#202020", width=2)
    macro_frame = {group: canvas.layer(f"{group} frame", frame=ROUTED_MACRO_FRAME if routed else frame,
                                       width=3 if routed else 2)
                   for group, (_, frame) in MACRO_STYLE.items()}
    spare_layer = canvas.layer("spare clusters", fill=SPARE_FILL, frame=SPARE_FRAME)
    rerouted_layer = canvas.layer("rerouted nets", fill=REROUTED_FILL)
    used_layer = canvas.layer("used spares", fill=USED_FILL, frame=USED_FRAME, width=2)
    gate_layer = canvas.layer("macro clock gates", fill=GATE_FILL, frame=GATE_FRAME, width=2)
    halo_layer = canvas.layer("halo", fill="#ffffff")
    label_layer = canvas.layer("labels", fill=LABEL_COLOR)
    pin_layers = {name: canvas.layer(f"{name} pins", fill=color) for name, _, color in INTERFACES}
    word_layers = {name: canvas.layer(f"{name} words", fill=color) for name, _, color in INTERFACES}

    # draw the outlines and tile regions
    canvas.add(die_layer, db.Region(die))
    canvas.add(core_layer, db.Region(core))
    canvas.add(region_layer, regions)

    # draw the standard cells
    for layer, boxes in ((cell_layer, cells), (register_layer, registers)):
        shapes = canvas.top.shapes(layer)
        for box in boxes:
            shapes.insert(box)

    # mark the spare clusters, each grown so that it shows at this scale
    for box in spares:
        canvas.add(spare_layer, db.Region(box.enlarged(um(SPARE_GROWTH), um(SPARE_GROWTH))))

    # draw the routing by layer
    for name, region in (routing or {}).items():
        canvas.add(wire_layers[name], region)

    # mark the rerouted nets and the used spares of a metal-only change, grown to show
    if rerouted is not None:
        canvas.add(rerouted_layer, rerouted.sized(um(REROUTED_GROWTH)))
    for box in used:
        canvas.add(used_layer, db.Region(box.enlarged(um(USED_GROWTH), um(USED_GROWTH))))

    # mark the macro clock gates, grown to show
    for box in gates:
        canvas.add(gate_layer, db.Region(box.enlarged(um(USED_GROWTH), um(USED_GROWTH))))

    # draw the macros
    for _, group, box in macros:
        canvas.add(macro_fill[group], db.Region(box))
        canvas.add(macro_frame[group], db.Region(box))
    label_macros(canvas, macros, die, label_layer, halo_layer, routed)

    # draw the pins and legend
    draw_pins(canvas, pins, die, pin_layers, word_layers, label_layer)
    if routed:
        entries = [(name, wire_layers[name]) for name, _ in ROUTING_LAYERS]
    else:
        entries = [("logic cells", cell_layer), ("registers", register_layer), ("tile regions", region_layer)]
    if spares:
        entries.append(("spare clusters", spare_layer))
    if used:
        entries.append(("used spares", used_layer))
    if gates:
        entries.append(("macro clock gates", gate_layer))
    if rerouted is not None:
        entries.append(("rerouted nets", rerouted_layer))
    legend_middle = die.bottom - um(PIN_LENGTH + 3.0 + TEXT_HEIGHT + LEGEND_HEIGHT / 2)
    draw_legend(canvas, entries, die.left, legend_middle, label_layer)
    return canvas


def render(canvas, target, width, oversampling, path):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(canvas.layout, False)
    view.clear_layers()
    for layer, name, fill, frame, line_width, line_style in canvas.styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{canvas.layout.get_info(layer).layer}/0@{index + 1}"
        properties.name = name
        properties.dither_pattern = 0 if fill else 1
        if fill:
            properties.fill_color = int(fill[1:], 16)
        if fill or frame:
            properties.frame_color = int((frame or fill)[1:], 16)
        else:
            properties.visible = False
        properties.width = line_width if frame else 0
        if line_style is not None:
            properties.line_style = line_style
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    height = round(width * target.height() / target.width())
    view.save_image_with_options(str(path), width, height, 0, oversampling, 0, target, False)
    return height


def main():
    parser = argparse.ArgumentParser(description="Draw a layout picture from a DEF and the kit's LEFs.")
    parser.add_argument("--def", dest="def_path", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--lef-dir", type=pathlib.Path)
    parser.add_argument("--routed", action="store_true", help="also draw the signal routing")
    parser.add_argument("--width", type=int, help="picture width in pixels")
    parser.add_argument("--mark-gates", action="store_true", help="mark the clock gate of each macro clock pin")
    parser.add_argument("--record", type=pathlib.Path,
                        help="record of a metal-only change, whose used spares are marked, and with --routed its "
                             "rerouted nets")
    arguments = parser.parse_args()
    started = time.monotonic()

    try:
        # check the inputs
        lef_dir = arguments.lef_dir
        if lef_dir is None:
            if "FLOW_HOME" not in os.environ:
                raise PictureError("FLOW_HOME is not set and no --lef-dir was given")
            lef_dir = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
        lef_paths = [lef_dir / name for name in [TECH_LEF] + CELL_LEFS + MACRO_LEFS]
        for path in [arguments.def_path] + lef_paths:
            if not path.is_file():
                raise PictureError(f"missing input {path}")

        say(f"reading {len(lef_paths)} LEFs")
        masters = read_lef_masters(lef_paths[1:])
        die, core = read_def_floor(arguments.def_path)
        say(f"die {die.width() * DBU:.2f} x {die.height() * DBU:.2f} um, "
            f"core {core.width() * DBU:.2f} x {core.height() * DBU:.2f} um")

        say(f"reading {arguments.def_path}" + (" with routing" if arguments.routed else ""))
        layout = read_def_layout(arguments.def_path, lef_paths, arguments.routed)
        if abs(layout.dbu - DBU) > 1e-9:
            raise PictureError(f"DEF database unit is {layout.dbu} um, expected {DBU}")

        used_names, touched = set(), set()
        if arguments.record:
            for line in arguments.record.read_text().splitlines():
                words = line.split()
                if len(words) >= 2 and words[0] == "used":
                    used_names.add(words[1])
                elif len(words) == 2 and words[0] == "net":
                    touched.add(words[1])
            if not used_names or not touched:
                raise PictureError(f"{arguments.record} names no used spare or no touched net")
        macros, cells, registers, skipped, spares, used, gates = collect_instances(layout, masters, used_names,
                                                                                   arguments.mark_gates)
        say(f"{len(macros)} macros in {len({group for _, group, _ in macros})} kinds, "
            f"{len(cells) + len(registers)} standard cells ({len(registers)} registers), "
            f"{skipped} fill and tap cells left out")
        pins = collect_pins(layout, die)
        say(f"{len(pins)} signal pins, {len(spares)} spare clusters"
            + (f", {len(gates)} macro clock gates" if arguments.mark_gates else ""))

        regions = db.Region()
        for layer in layout.layer_indexes():
            if layout.get_info(layer).name == "REGIONS":
                regions = db.Region(layout.top_cell().shapes(layer))
        say(f"{regions.count()} tile regions")

        routing = None
        if arguments.routed:
            routing = {}
            for layer in layout.layer_indexes():
                name = layout.get_info(layer).name
                if name in dict(ROUTING_LAYERS):
                    routing[name] = db.Region(layout.top_cell().shapes(layer))
            missing = [name for name, _ in ROUTING_LAYERS if name not in routing]
            if missing:
                raise PictureError("no routing on " + ", ".join(missing))
            say("routing shapes: " + ", ".join(f"{name} {routing[name].count()}" for name, _ in ROUTING_LAYERS))

        # gather the wires of the touched nets, by the net name that each routing shape carries
        rerouted = None
        if arguments.record and arguments.routed:
            rerouted = db.Region()
            found = set()
            for layer in layout.layer_indexes():
                for shape in layout.top_cell().shapes(layer).each():
                    net = shape.property(2)
                    if net in touched and not shape.is_text():
                        rerouted.insert(shape.polygon)
                        found.add(net)
            say(f"{len(used)} used spares, {len(found)} of {len(touched)} touched nets have wires")
            if not found:
                raise PictureError("no wire of a touched net found")

        canvas = draw(die, core, macros, cells, registers, pins, regions, routing, spares, used, rerouted, gates)
        target = db.DBox(die.enlarged(um(MARGIN), um(MARGIN))) * DBU
        target.bottom -= LEGEND_HEIGHT + 2.0
        width = arguments.width or (1600 if arguments.routed else 1200)
        oversampling = ROUTED_OVERSAMPLING if arguments.routed else PLACED_OVERSAMPLING
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.unlink(missing_ok=True)
        height = render(canvas, target, width, oversampling, arguments.out)
        if not arguments.out.is_file() or arguments.out.stat().st_size == 0:
            raise PictureError(f"no picture written to {arguments.out}")
    except PictureError as error:
        print(f"layout picture: ERROR: {error}", file=sys.stderr)
        return 1

    say(f"wrote {arguments.out} ({width} x {height} px, {arguments.out.stat().st_size // 1024} kB) "
        f"in {time.monotonic() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
