#!/usr/bin/env python3
# Metal-only ECO patch on spare cells

import argparse
import csv
import itertools
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_patch import (Netlist, Values, base_name, endpoints, is_leaf, read_lef_pins,  # noqa: E402
                       read_liberty_functions, smt_cone, smt_of, smt_symbol)

# new signals that may replace a shared net inside the changed cones, over the net b and the
# new term c, with the spare cells that build each from b and nc = !c
FORMS = {
    "c": ("INV", ["nc"]),
    "!c": (None, ["nc"]),
    "b & !c": ("AND2", ["b", "nc"]),
    "b | c": ("OR2", ["b", "c"]),
    "b & c": ("AND2", ["b", "c"]),
    "b | !c": ("OR2", ["b", "nc"]),
    "0": ("TIE", []),
}

# cluster roles that give each kind, and their input pins
# AO21 with its B input left on the tie net is an AND2, so a cluster offers two of them.
KINDS = {"INV": ["inv_a", "inv_b", "inv_c"], "AND2": ["and", "ao"], "AND2X2": ["and"], "OR2": ["or"],
         "FLOP": ["flop"]}
INPUT_PINS = {"inv_a": ["A"], "inv_b": ["A"], "inv_c": ["A"], "and": ["A", "B"], "ao": ["A1", "A2"],
              "or": ["A", "B"]}


def fail(message):
    print(f"metal patch: FAILED: {message}")
    sys.exit(1)


def read_places(path):
    """Give each placed instance's lower-left corner in um."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    places = {}
    for match in re.finditer(r"^\s*- (\S+) \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text[start:end], re.M):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centre(points):
    points = list(points)
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def fanout_region(netlist, registers):
    """Give the combinational cells whose every path ends at one of the registers' data pins."""
    private = set()
    stack = [netlist.instances[name][1]["D"] for name in registers]
    candidates = set()
    while stack:
        net = stack.pop()
        instance, _ = netlist.driver[net]
        if instance == "port" or is_leaf(netlist, instance) or instance in candidates:
            continue
        candidates.add(instance)
        master, pins = netlist.instances[instance]
        directions = netlist.cells[master]["pins"]
        stack.extend(bit for pin, bit in pins.items() if directions[pin] == "INPUT")

    # keep a cell only while all its loads are kept cells or the registers' data pins
    changed = True
    private = set(candidates)
    register_set = set(registers)
    while changed:
        changed = False
        for instance in sorted(private):
            master, pins = netlist.instances[instance]
            directions = netlist.cells[master]["pins"]
            outputs = [bit for pin, bit in pins.items() if directions[pin] == "OUTPUT"]
            for net in outputs:
                for load, pin in netlist.loads.get(net, []):
                    if load in private or (load in register_set and pin == "D"):
                        continue
                    private.discard(instance)
                    changed = True
                    break
                if instance not in private:
                    break
    return private


class Solver:
    """One run of the SMT solver over many small checks, each under push and pop."""

    def __init__(self, work):
        self.work = Path(work)
        self.lines = ["(set-option :produce-models false)"]
        self.checks = []

    def check(self, key, assertions):
        self.lines.append("(push 1)")
        self.lines += [f"(assert {assertion})" for assertion in assertions]
        self.lines += ["(check-sat)", "(pop 1)"]
        self.checks.append(key)

    def run(self):
        if not shutil.which("z3"):
            fail("the SMT solver z3 is not installed (Debian package z3)")
        self.work.write_text("\n".join(self.lines) + "\n")
        result = subprocess.run(["z3", "-smt2", str(self.work)], capture_output=True, text=True)
        answers = [line.strip() for line in result.stdout.splitlines() if line.strip()]
        if len(answers) != len(self.checks) or any(answer not in ("sat", "unsat") for answer in answers):
            fail(f"the SMT solver gave {len(answers)} answers for {len(self.checks)} checks: "
                 f"{result.stdout[-300:]} {result.stderr[-300:]}")
        return dict(zip(self.checks, answers))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--start-def", required=True, help="DEF of the start layout, for the places")
    parser.add_argument("--new-synth", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--spares", required=True, help="spare cell list of the start layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty files with the cell functions")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--max-nets", type=int, default=5, help="most shared nets that the patch may rewire")
    parser.add_argument("--out", required=True, help="patch as Tcl data")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    report = []

    def note(text):
        print(f"metal patch: {text}")
        report.append(text)

    # read the netlists and libraries
    cells = read_lef_pins(arguments.lef)
    functions = read_liberty_functions(arguments.lib)
    print("metal patch: reading the netlists")
    start = Netlist(arguments.start, cells)
    new = Netlist(arguments.new_synth, cells)
    note(f"{len(start.instances)} cells in the start layout, {len(new.instances)} in the new synthesis")

    # find the registers whose next state changes, by function over random patterns
    # Spare cells and the scan outputs, which the chains drive in the layout alone, are left out.
    def compared(key):
        return not key.startswith(("spare_", "port scan_out["))

    start_points = {key: value for key, value in endpoints(start).items() if compared(key)}
    new_points = {key: value for key, value in endpoints(new).items() if compared(key)}
    start_values = Values(start, functions, arguments.patterns)
    new_values = Values(new, functions, arguments.patterns)
    removed = sorted(set(start_points) - set(new_points))
    if removed:
        fail(f"{len(removed)} endpoints of the start are gone in the new synthesis, e.g. {removed[:3]}")
    added = sorted(set(new_points) - set(start_points))
    changed = sorted(key for key in new_points if key in start_points
                     and start_values.value(start_points[key][2]) != new_values.value(new_points[key][2]))
    note(f"{len(changed)} endpoints change: {' '.join(changed)}")
    note(f"{len(added)} endpoints are new: {' '.join(added)}")
    if not changed or any(not key.endswith(" D") for key in changed + added):
        fail("only register data pins may change")
    for key in added:
        master = new.instances[new_points[key][0]][0]
        if not master.startswith("DFF"):
            fail(f"new endpoint {key} is not a plain flop")
    if len(added) != 1:
        fail(f"the patch maps one new register onto a spare flop, the change has {len(added)}")

    # the new register, its data function and its output as leaves of the new cones
    new_register = new_points[added[0]][0]
    new_data = new.instances[new_register][1]["D"]
    held_leaf = f"leaf {base_name(new_register)} QN"
    data_values = new_values.value(new_data)
    mask = (1 << arguments.patterns) - 1
    taps = {"t": [], "nt": []}
    for net in start.driver:
        if start.driver[net][0] == "port" or net.startswith("const"):
            continue
        value = start_values.value(net)
        if value == data_values:
            taps["t"].append(net)
        elif value == data_values ^ mask:
            taps["nt"].append(net)
    note(f"nets of the start with the new register's data function: {' '.join(sorted(taps['t']))}")
    note(f"nets with its complement: {' '.join(sorted(taps['nt']))}")
    if not taps["t"]:
        fail("no net of the start carries the new register's data function")

    # the cells private to the changed registers, and the nets that their inputs read
    registers = [start_points[key][0] for key in changed]
    private = fanout_region(start, registers)
    reached = {}
    for register in registers:
        seen = set()
        stack = [start.instances[register][1]["D"]]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            instance, _ = start.driver[net]
            if instance not in private:
                continue
            master, pins = start.instances[instance]
            directions = start.cells[master]["pins"]
            stack.extend(bit for pin, bit in pins.items() if directions[pin] == "INPUT")
        for net in seen:
            if private_loads(start, net, private):
                reached.setdefault(net, set()).add(register)
    shared = sorted(net for net, owners in reached.items() if len(owners) == len(registers)
                    and start.driver[net][0] not in private)

    # A net that reaches one register alone would give each bit a cone of its own, so only nets
    # that reach two or more are rewired.
    candidates = sorted(net for net, owners in reached.items() if len(owners) > 1)
    note(f"{len(private)} cells feed only the changed registers; {len(candidates)} nets reach two or more of "
         f"them, {len(shared)} of which enter all of their cones from outside")

    # read the layers of the start wiring
    tops = read_top_layers(arguments.start_def)

    # write the cones, with each candidate net cut where the private cells read it
    smt = []
    defined = set()
    cut = {}
    for net in candidates:
        cut[net] = smt_symbol(f"cut {net}")
        smt.append(f"(declare-const {cut[net]} Bool)")
    start_terms = {}
    for register in registers:
        start_terms[register] = private_cone(start, functions, start.instances[register][1]["D"], private, cut,
                                             defined, smt)
    for net in candidates:
        private_cone(start, functions, net, private, cut, defined, smt)
    net_terms = {net: smt_symbol(f"old {net}") for net in candidates}
    new_terms = {}
    for key in changed:
        new_terms[start_points[key][0]] = smt_cone(new, functions, new_points[key][2], "new", defined, smt)
    data_term = smt_cone(new, functions, new_data, "new", defined, smt)
    held = smt_symbol(held_leaf)
    if ("leaf", held_leaf) not in defined:
        smt.append(f"(declare-const {held} Bool)")
    differs = "(or " + " ".join(f"(not (= {start_terms[register]} {new_terms[register]}))"
                                for register in registers) + ")"

    def search(nets_allowed, forms_allowed, terms, label):
        """Give the rewires of the fewest nets that make every changed register equal to the new synthesis."""
        tried = 0
        for count in range(1, min(arguments.max_nets, len(nets_allowed)) + 1):
            solver = Solver(Path(arguments.out).with_suffix(f".{label}{count}.smt2"))
            solver.lines += smt
            keys = []
            for nets in itertools.combinations(nets_allowed, count):
                for forms in itertools.product(forms_allowed, repeat=count):
                    for term_name, term in terms.items():
                        assertions = [f"(= {cut[net]} {form_term(form, net_terms[net], term)})"
                                      for net, form in zip(nets, forms)]
                        assertions += [f"(= {cut[net]} {net_terms[net]})" for net in candidates if net not in nets]
                        assertions.append(differs)
                        key = (nets, forms, term_name)
                        solver.check(key, assertions)
                        keys.append(key)
            answers = solver.run()
            tried += len(keys)
            found = [key for key in keys if answers[key] == "unsat"]
            if found:
                return found, tried
        return [], tried

    # new terms c over the new register's data t and its output q, which the flop gives as qn
    terms = {
        "t | q": f"(or {data_term} (not {held}))",
        "t & q": f"(and {data_term} (not {held}))",
        "t | !q": f"(or {data_term} {held})",
        "t & !q": f"(and {data_term} {held})",
        "!t | q": f"(or (not {data_term}) (not {held}))",
        "!t & q": f"(and (not {data_term}) (not {held}))",
    }

    # find the new term on the nets that enter every cone
    found, tried = search(shared, [form for form in FORMS if form != "0"], terms, "term")
    note(f"{tried} rewires of the nets that enter every cone tried, {len(found)} proved equal to the new synthesis")
    if not found:
        fail("no rewire of the shared nets gives the new next-state functions")
    term_names = sorted({key[2] for key in found})
    if len(term_names) != 1:
        fail(f"more than one new term serves: {' '.join(term_names)}")
    term_name = term_names[0]
    term = terms[term_name]
    note(f"the new term is c = {term_name}, with t the new register's data and q its output")
    if term_name != "t | q":
        fail(f"the new term {term_name} has no mapping onto spare cells")

    # rewire within the lowest layers: the candidates wired below each bound in turn
    # Every layer above the bound then keeps its masks, provided the taps and the new nets stay
    # below it too.
    solutions = []
    for bound in sorted({tops[net] for net in candidates}):
        allowed = [net for net in candidates if tops[net] <= bound]
        solutions, tried = search(allowed, list(FORMS), {term_name: term}, f"m{bound}_")
        note(f"nets wired up to M{bound}: {len(allowed)}, {tried} rewires tried, {len(solutions)} proved")
        if solutions:
            break
    if not solutions:
        fail("no rewire gives the new next-state functions")
    # take the fewest rewired pins, then the fewest new cells
    solutions.sort(key=lambda solution: (sum(len(private_loads(start, net, private)) for net in solution[0]),
                                         sum(form not in ("0", "!c") for form in solution[1])))
    nets, forms, _ = solutions[0]
    for net, form in zip(nets, forms):
        note(f"rewire: the pins of {net} (wired up to M{tops[net]}) inside the changed cones take "
             f"{form.replace('b', net)}")

    # drop each pin that keeps its old net without changing the proof
    rewired = []
    for net, form in zip(nets, forms):
        for load in private_loads(start, net, private):
            rewired.append((load, net, form))
    kept = []
    for index, entry in enumerate(rewired):
        trial = [other for position, other in enumerate(rewired) if position != index and other not in kept]
        if pins_prove(start, functions, registers, new_terms, private, trial, term, smt, defined,
                      Path(arguments.out).with_suffix(f".pin{index}.smt2")):
            kept.append(entry)
    rewired = [entry for entry in rewired if entry not in kept]
    if not pins_prove(start, functions, registers, new_terms, private, rewired, term, smt, defined,
                      Path(arguments.out).with_suffix(".final.smt2")):
        fail("the reduced rewire is not proved")
    note(f"{len(rewired)} pins rewired, {len(kept)} left on their nets; the next state of every changed "
         f"register is proved equal to the new synthesis")
    bound = max(tops[net] for net in nets)

    # map the new logic onto spare cells
    places = read_places(arguments.start_def)
    spares = {}
    scan_nets = {}
    with open(arguments.spares) as handle:
        for row in csv.DictReader(handle):
            spares[row["instance"]] = (row["cluster"], row["cell"], (float(row["x_um"]), float(row["y_um"])))
            match = re.search(r"QN=(\S+)", row["connections"])
            if match:
                scan_nets[row["instance"]] = match.group(1)

    # A cluster serves only if the nets of its own that the change touches stay below the bound.
    def cluster_fits(cluster):
        return tops.get(f"spare_{cluster}_lo", 99) <= bound

    free = {name for name in spares if not name.endswith("_tie") and cluster_fits(spares[name][0])}

    def pin_place(instance):
        if instance in spares:
            return spares[instance][2]
        if instance not in places:
            fail(f"instance {instance} has no place in {arguments.start_def}")
        return places[instance]

    def take(kind, target, extra=lambda name: True):
        choices = [(distance(spares[name][2], target), name) for name in free
                   if role_of(name) in KINDS[kind] and extra(name)]
        if not choices:
            fail(f"no free spare of kind {kind} whose nets stay within M{bound}")
        gap, name = min(choices)
        free.discard(name)
        return name, gap

    used = []
    connections = []

    def add_cell(kind, function, inputs, output, loads, connect=True):
        target = centre(pin_place(instance) for instance, _ in loads)
        name, gap = take(kind, target)
        used.append((name, kind, function, gap))
        for pin, source in zip(INPUT_PINS[role_of(name)], inputs):
            connections.append((name, pin, source))
        connections.append((name, "Y", output))
        if connect:
            connections.extend((instance, pin, output) for instance, pin in loads)
        return name

    # cells that drive the rewired pins, nearest to those pins
    pending_c = []
    pending_nc = []
    for net, form in zip(nets, forms):
        loads = [load for load, old_net, each in rewired if old_net == net]
        if not loads:
            continue
        kind, inputs = FORMS[form]
        if form == "0":
            tie_loads_place = centre(pin_place(instance) for instance, _ in loads)
            cluster = min((distance(spares[name][2], tie_loads_place), spares[name][0]) for name in spares
                          if name.endswith("_tie") and cluster_fits(spares[name][0]))[1]
            for instance, pin in loads:
                connections.append((instance, pin, f"spare_{cluster}_lo"))
            used.append((f"spare_{cluster}_tie", "TIE", f"0 for the pins of {net}", distance(
                spares[f"spare_{cluster}_tie"][2], tie_loads_place)))
            continue
        if kind is None:
            pending_nc += loads
            continue
        output = f"metal_{form_name(form)}_{len(used)}"
        sources = [{"b": net, "nc": "metal_skip_clear_n", "c": "metal_skip_clear"}[source] for source in inputs]
        add_cell(kind, form.replace("b", net), sources, output, loads)
        pins = dict(zip(inputs, INPUT_PINS[role_of(used[-1][0])]))
        if "c" in pins:
            pending_c.append((used[-1][0], pins["c"]))
        if "nc" in pins:
            pending_nc.append((used[-1][0], pins["nc"]))

    # c from nc, then nc from a tap of !t and the spare flop
    for instance, pin in pending_nc:
        if (instance, pin, "metal_skip_clear_n") not in connections:
            connections.append((instance, pin, "metal_skip_clear_n"))
    if pending_c:
        add_cell("INV", "c = !nc", ["metal_skip_clear_n"], "metal_skip_clear", pending_c, connect=False)
        pending_nc.append((used[-1][0], INPUT_PINS[role_of(used[-1][0])][0]))
    if not pending_nc:
        fail("the rewire reads no new signal")
    # taps on buffered branches below the bound, never on the root gate's own net
    def branch_points(kind):
        points = []
        for net in taps[kind]:
            instance, _ = start.driver[net]
            if not start.instances[instance][0].startswith(("BUF", "INV")) or tops.get(net, 99) > bound:
                continue
            points += [(pin_place(instance), net)] + [(pin_place(load), net) for load, _ in start.loads.get(net, [])]
        return points

    def branch_tap(kind, place):
        choices = [(distance(point, place), net) for point, net in branch_points(kind)]
        return min(choices) if choices else (None, None)

    # nc drives cells across the whole change, so it takes an AND2x2 between them and its tap.
    loads_centre = centre(pin_place(instance) for instance, _ in pending_nc)
    nearest = min(((distance(point, loads_centre), point) for point, _ in branch_points("nt")), default=None)
    if nearest is None:
        fail(f"no buffered branch of !t wired within M{bound}")
    gate, gap = take("AND2X2", centre([pin_place(instance) for instance, _ in pending_nc] + [nearest[1]]))

    # The flop holds q itself, as the new synthesis does. Where no branch with t stays below the
    # bound, an inverter on a branch of !t gives its data.
    flop, flop_gap = take("FLOP", spares[gate][2], lambda name: tops.get(scan_nets.get(name), 99) <= bound)
    gap_nt, tap_nt = branch_tap("nt", spares[gate][2])
    if tap_nt is None:
        fail(f"no buffered branch of !t wired within M{bound}")
    gap_t, tap_t = branch_tap("t", spares[flop][2])
    first, second = INPUT_PINS[role_of(gate)]
    used.append((gate, "AND2", "nc = !t & !q", gap))
    used.append((flop, "FLOP", f"q <= t ({base_name(new_register)})", flop_gap))
    if tap_t is not None:
        connections.append((flop, "D", tap_t))
        note(f"taps: {tap_t} for {flop} ({gap_t:.1f} um), {tap_nt} for {gate} ({gap_nt:.1f} um)")
    else:
        gap_data, tap_data = branch_tap("nt", spares[flop][2])
        inverter, inverter_gap = take("INV", spares[flop][2])
        used.append((inverter, "INV", "t, the flop's data", inverter_gap))
        connections += [(inverter, "A", tap_data), (inverter, "Y", "metal_full_reset"), (flop, "D", "metal_full_reset")]
        note(f"no branch of t is wired within M{bound}: {inverter} gives t from {tap_data} ({gap_data:.1f} um) "
             f"to {flop}; {gate} takes {tap_nt} ({gap_nt:.1f} um)")
    connections += [(gate, first, tap_nt), (gate, second, scan_nets[flop])]
    connections.append((gate, "Y", "metal_skip_clear_n"))

    # write the patch as Tcl data, and the report
    touched = sorted({net for _, _, net in connections}
                     | {start.instances[instance][1].get(pin) for instance, pin, _ in connections
                        if instance in start.instances and start.instances[instance][1].get(pin)}
                     | {f"spare_{spares[name][0]}_lo" for name, *_ in used if name in spares})
    touched_old = [net for net in touched if net in tops]
    top = max(tops[net] for net in touched_old)
    lines = ["# Generated by scripts/metal_patch.py: connections of the metal-only patch",
             f"set metal_top_layer M{top}", "set metal_connections {"]
    lines += [f"    {{{instance} {pin} {net}}}" for instance, pin, net in connections]
    lines += ["}", "set metal_registers {"]
    lines += [f"    {{{base_name(register)}}}" for register in registers]
    lines += ["}", f"set metal_holds {{{flop} {base_name(new_register)}}}", "set metal_spares {"]
    lines += [f"    {{{name} {kind}}}" for name, kind, function, gap in used if kind != "TIE"]
    lines.append("}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    report.append("")
    report.append("used spares: instance, cell, function, distance from the centre of the pins it drives (um)")
    for name, kind, function, gap in used:
        report.append(f"  {name} {spares[name][1]} {function} {gap:.1f}")
    report.append("connections: instance pin net")
    report += [f"  {instance} {pin} {net}" for instance, pin, net in connections]
    report.append("touched nets of the start, with the top layer of their start wiring")
    report += [f"  {net} M{tops[net]}" for net in touched_old]
    report.append(f"new nets: {' '.join(net for net in touched if net not in tops)}")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    note(f"{len(touched_old)} nets of the start touched, wired up to M{top}; {len(touched) - len(touched_old)} new")
    print(f"metal patch: {len(used)} spares used, {len(connections)} connections, written to {arguments.out}")
    return 0


def read_top_layers(path):
    """Give the top metal layer of each routed net of a DEF."""
    text = Path(path).read_text()
    start = text.index("\nNETS")
    end = text.index("END NETS", start)
    tops = {}
    for match in re.finditer(r"^\s*- (\S+) (.*?);\s*$", text[start:end], re.M | re.S):
        layers = [int(layer) for layer in re.findall(r"(?:ROUTED|NEW) M(\d)", match.group(2))]
        tops[match.group(1).replace("\\", "")] = max(layers) if layers else 0
    return tops


def form_term(form, net_term, term):
    return {"0": "false", "c": term, "!c": f"(not {term})", "b & !c": f"(and {net_term} (not {term}))",
            "b | c": f"(or {net_term} {term})", "b & c": f"(and {net_term} {term})",
            "b | !c": f"(or {net_term} (not {term}))"}[form]


def form_name(form):
    return {"c": "skip_clear", "!c": "skip_clear_n", "b & !c": "kept", "b | c": "or_clear", "b & c": "and_clear",
            "b | !c": "or_kept"}[form]


def role_of(name):
    return name.split("_", 2)[2]


def private_loads(netlist, net, private):
    return sorted((load, pin) for load, pin in netlist.loads.get(net, []) if load in private)


def private_cone(netlist, functions, net, private, cut, defined, lines, tag="old", rewired=None, term=None):
    """Define a cone whose private cells read a cut variable, or a rewired form, in place of a net."""
    stack = [net]
    while stack:
        current = stack[-1]
        key = (tag, current)
        if key in defined:
            stack.pop()
            continue
        instance, pin = netlist.driver[current]
        if instance not in private:
            smt_cone(netlist, functions, current, "old", defined, lines)
            if tag != "old":
                lines.append(f"(define-fun {smt_symbol(f'{tag} {current}')} () Bool {smt_symbol(f'old {current}')})")
                defined.add(key)
            stack.pop()
            continue
        master, pins = netlist.instances[instance]
        directions = netlist.cells[master]["pins"]
        inputs = {name: bit for name, bit in pins.items() if directions[name] == "INPUT"}
        arguments = {}
        waiting = []
        for name, bit in inputs.items():
            if rewired is not None and (instance, name) in rewired:
                form, source = rewired[(instance, name)]
                if (tag, source) not in defined:
                    waiting.append(source)
                arguments[name] = form_term(form, smt_symbol(f"{tag} {source}"), term)
            elif rewired is None and bit in cut:
                arguments[name] = cut[bit]
            else:
                if (tag, bit) not in defined:
                    waiting.append(bit)
                arguments[name] = smt_symbol(f"{tag} {bit}")
        if waiting:
            stack.extend(waiting)
            continue
        text = functions[master].get(pin + " text", functions[master].get(pin))
        body = smt_of(text, arguments) if text not in ("0", "1") else ("true" if text == "1" else "false")
        lines.append(f"(define-fun {smt_symbol(f'{tag} {current}')} () Bool {body})")
        defined.add(key)
        stack.pop()
    return smt_symbol(f"{tag} {net}")


def pins_prove(start, functions, registers, new_terms, private, rewired, term, smt, defined, work):
    """Prove every changed register's next state with the given pins rewired."""
    lines = list(smt)
    seen = set(defined)
    table = {load: (form, net) for load, net, form in rewired}
    tag = "pins"
    terms = [private_cone(start, functions, start.instances[register][1]["D"], private, {}, seen, lines, tag, table,
                          term)
             for register in registers]
    differs = " ".join(f"(not (= {left} {new_terms[register]}))" for left, register in zip(terms, registers))
    lines += [f"(assert (or {differs}))", "(check-sat)"]
    Path(work).write_text("\n".join(lines) + "\n")
    result = subprocess.run(["z3", "-smt2", str(work)], capture_output=True, text=True)
    answer = result.stdout.strip()
    if answer not in ("sat", "unsat"):
        fail(f"the SMT solver gave '{answer[-200:]}' {result.stderr[-200:]}")
    return answer == "unsat"


if __name__ == "__main__":
    sys.exit(main())
