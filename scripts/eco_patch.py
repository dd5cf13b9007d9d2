#!/usr/bin/env python3
# Functional ECO patch from two synthesized netlists

import argparse
import gzip
import hashlib
import random
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[\[\]{}(),.:;=]")
CELL_FUNCTION = re.compile(r"^(.*?)x(p?\d+)(p\d+)?f?_ASAP7_75t_(L|R|SL)$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")


def fail(message):
    print(f"eco patch: FAILED: {message}")
    sys.exit(1)


def read_lef_pins(paths):
    """Give each cell's pins with their direction, and whether it is a block."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = {"pins": {}, "block": False}
                cells[words[1]] = cell
            elif cell is not None and words[0] == "CLASS" and words[1] == "BLOCK":
                cell["block"] = True
            elif cell is not None and words[0] == "PIN":
                pin = words[1]
            elif cell is not None and pin and words[0] == "DIRECTION":
                cell["pins"][pin] = words[1]
            elif cell is not None and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                cell["pins"].pop(pin, None)
                pin = None
    return cells


def read_liberty_functions(paths):
    """Give each cell's output functions as Python expressions over its input pins."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).strip()
                    if text in ("0", "1"):
                        functions[cell][pin] = text
                        continue
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    if re.search(r"[^A-Za-z0-9_~&|^() ]", expression):
                        fail(f"{path}: function of {cell}/{pin} not understood: {text}")
                    functions[cell][pin] = compile(expression, f"{cell}/{pin}", "eval")
                    functions[cell][pin + " text"] = text
    return functions


def smt_of(text, arguments):
    """Give a Liberty function as an SMT-LIB term over the terms of its inputs."""
    words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]", text)
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def factor():
        word = take()
        if word == "!":
            return f"(not {factor()})"
        if word == "(":
            term = expression()
            if take() != ")":
                fail(f"unbalanced function {text}")
            return term
        if word in ("0", "1"):
            return "false" if word == "0" else "true"
        return arguments[word]

    def product():
        terms = [factor()]
        while peek() == "*":
            take()
            terms.append(factor())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def expression():
        terms = [product()]
        operators = []
        while peek() in ("+", "^"):
            operators.append(take())
            terms.append(product())
        if not operators:
            return terms[0]
        if set(operators) == {"+"}:
            return f"(or {' '.join(terms)})"
        if set(operators) == {"^"}:
            return f"(xor {' '.join(terms)})"
        fail(f"mixed operators in {text}")

    term = expression()
    if position != len(words):
        fail(f"function {text} not understood")
    return term


class Netlist:
    """One flat module of a gate-level netlist, as bit-level nets."""

    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.instances = {}
        self.aliases = {}
        self.parse(Path(path).read_text())
        self.index()

    def tokens(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        return TOKEN.findall(text)

    def parse(self, text):
        statements = []
        current = []
        for token in self.tokens(text):
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for words in statements[1:]:
            if not words or words[0] in ("endmodule", "module"):
                continue
            if words[0] in ("input", "output", "wire"):
                self.declare(words)
            elif words[0] == "assign":
                equal = words.index("=")
                left = self.expression(words[1:equal])
                right = self.expression(words[equal + 1:])
                if len(left) != len(right):
                    fail(f"{self.path}: assign of unequal widths: {' '.join(words)}")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                self.instance(words)

    def declare(self, words):
        kind = words[0]
        rest = words[1:]
        width = None
        if rest and rest[0] == "[":
            high, low = int(rest[1]), int(rest[3])
            width = (high, low)
            rest = rest[5:]
        for name in [word for word in rest if word != ","]:
            name = name.lstrip("\\")
            bits = [f"{name}[{index}]" for index in self.bit_range(width)] if width else [name]
            if width:
                self.buses[name] = bits
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)

    @staticmethod
    def bit_range(width):
        high, low = width
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    def expression(self, words):
        """Give the bits of a connection, most significant first."""
        if not words:
            return []
        if words[0] == "{":
            bits = []
            depth = 0
            part = []
            for word in words[1:-1]:
                if word == "," and depth == 0:
                    bits.extend(self.expression(part))
                    part = []
                    continue
                depth += word == "{"
                depth -= word == "}"
                part.append(word)
            bits.extend(self.expression(part))
            return bits
        if "'" in words[0]:
            size, value = words[0].split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0]]
            number = int(value[1:].replace("_", ""), base)
            return [f"const{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
        name = words[0].lstrip("\\")
        if len(words) == 4 and words[1] == "[":
            return [f"{name}[{words[2]}]"]
        if len(words) == 6 and words[1] == "[" and words[3] == ":":
            return [f"{name}[{index}]" for index in self.bit_range((int(words[2]), int(words[4])))]
        if len(words) != 1:
            fail(f"{self.path}: connection not understood: {' '.join(words)}")
        return self.buses.get(name, [name])

    def instance(self, words):
        master = words[0]
        name = words[1].lstrip("\\")
        if master not in self.cells:
            fail(f"{self.path}: cell {master} of {name} has no LEF")
        if words[2] != "(" or words[-1] != ")":
            fail(f"{self.path}: instance {name} not understood")
        pins = {}
        position = 3
        while position < len(words) - 1:
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "." or words[position + 2] != "(":
                fail(f"{self.path}: connection of {name} not understood near {words[position:position + 4]}")
            pin = words[position + 1]
            depth = 1
            end = position + 3
            while depth:
                depth += words[end] == "("
                depth -= words[end] == ")"
                end += 1
            bits = self.expression(words[position + 3:end - 1])
            lef_pins = self.cells[master]["pins"]
            if pin in lef_pins:
                if len(bits) > 1:
                    fail(f"{self.path}: {name}/{pin} is one bit wide")
                if bits:
                    pins[pin] = bits[0]
            else:
                width = len([key for key in lef_pins if key.startswith(pin + "[")])
                if width != len(bits) and bits:
                    fail(f"{self.path}: {name}/{pin} has {width} bits, connected to {len(bits)}")
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            position = end
        self.instances[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.aliases:
            net = self.aliases[net]
            seen += 1
            if seen > 1000:
                fail(f"{self.path}: assign loop at {net}")
        return net

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            directions = self.cells[master]["pins"]
            for pin, net in list(pins.items()):
                net = self.resolve(net)
                pins[pin] = net
                if directions.get(pin) == "OUTPUT":
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif directions.get(pin) == "INPUT":
                    self.loads[net].append((name, pin))
                else:
                    fail(f"{self.path}: pin {master}/{pin} has no direction")
        for net in self.inputs:
            self.driver[net] = ("port", net)


def function_of(master):
    match = CELL_FUNCTION.match(master)
    return match.group(1) if match else master


def base_name(name):
    return REGISTER_SUFFIX.sub("", name)


def is_leaf(netlist, instance):
    if instance == "port":
        return True
    master = netlist.instances[instance][0]
    return netlist.cells[master]["block"] or bool(SEQUENTIAL.match(master))


class Cones:
    """Structural signatures of fan-in cones, with registers, ports and macros as leaves."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf_key(self, net):
        instance, pin = self.netlist.driver[net]
        if instance == "port":
            return f"port {net}"
        return f"leaf {base_name(instance)} {pin}"

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current.startswith("const"):
                self.memo[current] = current
                stack.pop()
                continue
            if current not in netlist.driver:
                fail(f"{netlist.path}: net {current} has no driver")
            instance, pin = netlist.driver[current]
            if is_leaf(netlist, instance):
                self.memo[current] = self.leaf_key(current)
                stack.pop()
                continue
            master, pins = netlist.instances[instance]
            directions = netlist.cells[master]["pins"]
            inputs = sorted((name, bit) for name, bit in pins.items() if directions[name] == "INPUT")
            waiting = [bit for _, bit in inputs if bit not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            function = function_of(master)
            if function in ("BUF", "HB1", "HB2", "HB3", "HB4") and len(inputs) == 1:
                text = self.memo[inputs[0][1]]
            else:
                text = f"{function}.{pin}(" + ",".join(f"{name}={self.memo[bit]}" for name, bit in inputs) + ")"
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest() if len(text) > 40 else text
            stack.pop()
        return self.memo[net]

    def cone(self, net):
        """Give the combinational cells that drive a net, back to the leaves."""
        netlist = self.netlist
        cells = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current.startswith("const") or current not in netlist.driver:
                continue
            instance, _ = netlist.driver[current]
            if is_leaf(netlist, instance) or instance in cells:
                continue
            cells.add(instance)
            master, pins = netlist.instances[instance]
            directions = netlist.cells[master]["pins"]
            stack.extend(bit for name, bit in pins.items() if directions[name] == "INPUT")
        return cells


class Values:
    """Values of every net over random patterns, with leaves drawn by their name."""

    def __init__(self, netlist, functions, width):
        self.netlist = netlist
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.memo = {"const0": 0, "const1": self.mask}

    def leaf(self, key):
        seed = int(hashlib.sha1(key.encode()).hexdigest(), 16)
        return random.Random(seed).getrandbits(self.width)

    def value(self, net):
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            if instance == "port":
                self.memo[current] = self.leaf(f"port {current}")
                stack.pop()
                continue
            if is_leaf(netlist, instance):
                self.memo[current] = self.leaf(f"leaf {base_name(instance)} {pin}")
                stack.pop()
                continue
            master, pins = netlist.instances[instance]
            directions = netlist.cells[master]["pins"]
            inputs = {name: bit for name, bit in pins.items() if directions[name] == "INPUT"}
            waiting = [bit for bit in inputs.values() if bit not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                fail(f"{netlist.path}: no Liberty function for {master}/{pin}")
            if isinstance(function, str):
                self.memo[current] = self.mask if function == "1" else 0
            else:
                arguments = {name: self.memo[bit] for name, bit in inputs.items()}
                self.memo[current] = eval(function, {"__builtins__": {}}, arguments) & self.mask
            stack.pop()
        return self.memo[net]


def smt_symbol(text):
    return "|" + text.replace("|", "_").replace("\\", "_") + "|"


def smt_cone(netlist, functions, net, tag, defined, lines):
    """Define every net of a cone as an SMT-LIB function of the leaves."""
    stack = [net]
    while stack:
        current = stack[-1]
        if (tag, current) in defined:
            stack.pop()
            continue
        instance, pin = netlist.driver[current] if not current.startswith("const") else ("const", None)
        symbol = smt_symbol(f"{tag} {current}")
        if instance == "const":
            body = "true" if current == "const1" else "false"
        elif instance == "port" or is_leaf(netlist, instance):
            key = f"port {current}" if instance == "port" else f"leaf {base_name(instance)} {pin}"
            leaf = smt_symbol(key)
            if ("leaf", key) not in defined:
                lines.append(f"(declare-const {leaf} Bool)")
                defined.add(("leaf", key))
            body = leaf
        else:
            master, pins = netlist.instances[instance]
            directions = netlist.cells[master]["pins"]
            inputs = {name: bit for name, bit in pins.items() if directions[name] == "INPUT"}
            waiting = [bit for bit in inputs.values() if (tag, bit) not in defined]
            if waiting:
                stack.extend(waiting)
                continue
            text = functions[master].get(pin + " text", functions[master].get(pin))
            arguments = {name: smt_symbol(f"{tag} {bit}") for name, bit in inputs.items()}
            body = smt_of(text, arguments) if text not in ("0", "1") else ("true" if text == "1" else "false")
        lines.append(f"(define-fun {symbol} () Bool {body})")
        defined.add((tag, current))
        stack.pop()
    return smt_symbol(f"{tag} {net}")


def prove_equal(pairs, old, new, functions, work, seconds):
    """Prove pairs of old and new nets equal with the SMT solver: give the set proved equal."""
    lines = ["(set-option :produce-models false)", f"(set-option :timeout {seconds * 1000})"]
    defined = set()
    checks = []
    for key, old_net, new_net in pairs:
        left = smt_cone(old, functions, old_net, "old", defined, lines)
        right = smt_cone(new, functions, new_net, "new", defined, lines)
        checks.append((key, left, right))
    for key, left, right in checks:
        lines += ["(push 1)", f"(assert (not (= {left} {right})))", "(check-sat)", "(pop 1)"]
    Path(work).write_text("\n".join(lines) + "\n")
    if not shutil.which("z3"):
        fail("the SMT solver z3 is not installed (Debian package z3)")
    result = subprocess.run(["z3", "-smt2", str(work)], capture_output=True, text=True)
    answers = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    if len(answers) != len(checks) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
        fail(f"the SMT solver gave {len(answers)} answers for {len(checks)} checks: {result.stdout[-300:]} "
             f"{result.stderr[-300:]}")
    return {key for (key, _, _), answer in zip(checks, answers) if answer == "unsat"}, answers.count("unknown")


def endpoints(netlist):
    """Give every pin whose fan-in cone is compared: register data, gate enables, macro inputs, outputs."""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        directions = netlist.cells[master]["pins"]
        if netlist.cells[master]["block"]:
            for pin, net in pins.items():
                if directions[pin] == "INPUT" and pin not in ("clk", "rclk", "wclk"):
                    points[f"{name} {pin}"] = (name, pin, net)
        elif master.startswith(("DFF", "SDFH")):
            points[f"{base_name(name)} D"] = (name, "D", pins["D"])
        elif master.startswith("ICG"):
            for pin in ("ENA", "SE"):
                points[f"{name} {pin}"] = (name, pin, pins[pin])
        elif SEQUENTIAL.match(master):
            fail(f"{netlist.path}: sequential cell {master} ({name}) is not handled")
    for net in netlist.outputs:
        points[f"port {net}"] = ("port", net, netlist.resolve(net))
    return points


def clock_root(netlist, name):
    """Follow a register's clock back through buffers to a clock gate or a port."""
    net = netlist.instances[name][1]["CLK"]
    while True:
        instance, pin = netlist.driver.get(net, (None, None))
        if instance is None:
            fail(f"{netlist.path}: clock of {name} has no driver")
        if instance == "port":
            return f"port {net}"
        master, pins = netlist.instances[instance]
        if function_of(master) == "BUF":
            net = pins["A"]
            continue
        return f"{instance} {pin}"


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-synth", required=True, help="synthesized netlist of the start layout")
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--new-synth", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty files with the cell functions")
    parser.add_argument("--rtl-patch", required=True, help="the RTL patch, which names the changed modules")
    parser.add_argument("--top-rtl", required=True, help="RTL of the top module, which places the modules")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seconds", type=int, default=60, help="time for each proof")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True, help="patch as Tcl data")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    # find the instances of the modules that the RTL patch changes
    # One module stands in each file, under the file's name. The top holds only instances and
    # wiring, so its change shows in the function of the cones.
    top_text = Path(arguments.top_rtl).read_text()
    top_module = Path(arguments.top_rtl).stem
    touched = []
    for line in Path(arguments.rtl_patch).read_text().splitlines():
        match = re.match(r"\+\+\+ \S*?/?rtl/(\w+)\.sv", line)
        if not match or match.group(1) == top_module:
            continue
        instances = re.findall(rf"^\s*{match.group(1)}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", top_text, re.M | re.S)
        if not instances:
            fail(f"module {match.group(1)} of the RTL patch is not instantiated in {arguments.top_rtl}")
        touched += [f"{instance}." for instance in instances]
    arguments.touched = touched
    print(f"eco patch: the RTL patch changes {' '.join(touched) or 'no module below the top'}")

    # read the netlists
    cells = read_lef_pins(arguments.lef)
    print("eco patch: reading the netlists")
    old = Netlist(arguments.start_synth, cells)
    new = Netlist(arguments.new_synth, cells)
    start = Netlist(arguments.start, cells)
    print(f"eco patch: {len(old.instances)} cells in the start's synthesis, {len(new.instances)} in the new one, "
          f"{len(start.instances)} in the start layout")

    # match registers by name
    start_registers = {base_name(name): name for name, (master, _) in start.instances.items()
                       if is_leaf(start, name)}
    old_registers = {base_name(name): name for name in old.instances if is_leaf(old, name)}
    new_registers = {base_name(name): name for name in new.instances if is_leaf(new, name)}
    missing = sorted(set(old_registers) - set(start_registers))
    if missing:
        fail(f"{len(missing)} registers of the start's synthesis are not in the start layout, e.g. {missing[:3]}")
    dropped = sorted(set(old_registers) - set(new_registers))
    if dropped:
        fail(f"the changed RTL drops {len(dropped)} registers, which the patch does not remove: {dropped[:5]}")
    added = sorted(set(new_registers) - set(old_registers))
    for name in added:
        if not new.instances[new_registers[name]][0].startswith("DFF"):
            fail(f"new sequential cell {name} is not a plain flop")

    # check that every kept register keeps its clock
    for name, old_name in sorted(old_registers.items()):
        if not new.instances[new_registers[name]][0].startswith("DFF"):
            continue
        if clock_root(old, old_name) != clock_root(new, new_registers[name]):
            fail(f"register {name} changes its clock, which the patch does not handle")

    # compare the cones of every endpoint
    # An endpoint changes when its function differs over random patterns. In the changed modules
    # it also changes when its structure differs, because a random pattern seldom hits a rare
    # difference such as one more address in a decoder. Synthesis moves structure elsewhere too,
    # which is kept, and the equivalence check of the final netlist proves it.
    print(f"eco patch: comparing fan-in cones, by function over {arguments.patterns} random patterns")
    functions = read_liberty_functions(arguments.lib)
    old_cones = Cones(old)
    new_cones = Cones(new)
    old_values = Values(old, functions, arguments.patterns)
    new_values = Values(new, functions, arguments.patterns)
    old_points = endpoints(old)
    new_points = endpoints(new)
    changed = []
    by_function = 0
    suspects = []
    for key, (instance, pin, net) in sorted(new_points.items()):
        if key not in old_points:
            if base_name(instance) in added:
                changed.append(key)
                continue
            fail(f"endpoint {key} is new but not on a new register")
        old_net = old_points[key][2]
        if old_values.value(old_net) != new_values.value(net):
            changed.append(key)
            by_function += 1
        elif (any(instance.startswith(prefix) for prefix in arguments.touched)
              and old_cones.signature(old_net) != new_cones.signature(net)):
            suspects.append((key, old_net, net))
    print(f"eco patch: {by_function} endpoints differ in function, {len(suspects)} more differ in structure "
          f"inside {' '.join(arguments.touched) or 'no module'}")

    # prove the endpoints that differ only in structure
    # An endpoint whose proof is not found in time is patched, which is always safe.
    if suspects:
        proved, unknown = prove_equal(suspects, old, new, functions, Path(arguments.out).with_suffix(".smt2"),
                                      arguments.seconds)
        for key, _, _ in suspects:
            if key not in proved:
                changed.append(key)
        print(f"eco patch: {len(proved)} of them proved equal, {len(suspects) - len(proved)} patched "
              f"({unknown} undecided)")
    changed.sort()
    gone = sorted(set(old_points) - set(new_points))
    if gone:
        fail(f"endpoints of the start are missing from the new netlist: {gone[:5]}")
    for key in changed:
        if key.startswith("port "):
            fail(f"output {key} changes, which the patch does not handle")
    print(f"eco patch: {len(changed)} endpoints change, {len(added)} registers are new")

    # find logic of the start layout that the new cones can share
    # A net of a new cone whose function equals that of a net of the start layout, by random
    # patterns and then by proof against the layout's own netlist, is taken from the layout
    # instead of being built again. The layout's timing repair has rewired some cells of the
    # synthesized netlist under their old names, so only its own netlist can be trusted here.
    start_values = Values(start, functions, arguments.patterns)
    start_by_value = {}
    for net, (instance, pin) in start.driver.items():
        if instance == "port" or is_leaf(start, instance) or net.startswith("clknet"):
            continue
        candidates = start_by_value.setdefault(start_values.value(net), [])
        if len(candidates) < 4:
            candidates.append(net)
    wanted = set()
    stack = [new_points[key][2] for key in changed]
    while stack:
        net = stack.pop()
        if net in wanted or net.startswith("const"):
            continue
        instance, _ = new.driver[net]
        if instance == "port" or is_leaf(new, instance):
            continue
        wanted.add(net)
        master, pins = new.instances[instance]
        directions = cells[master]["pins"]
        stack.extend(bit for name, bit in pins.items() if directions[name] == "INPUT")
    pairs = [(f"{net} {index}", start_net, net) for net in sorted(wanted)
             for index, start_net in enumerate(start_by_value.get(new_values.value(net), []))]
    shared = {}
    if pairs:
        proved, _ = prove_equal(pairs, start, new, functions, Path(arguments.out).with_suffix(".shared.smt2"),
                                arguments.seconds)
        for key, old_net, net in pairs:
            if key in proved:
                shared.setdefault(net, old_net)
    alike = len({net for _, _, net in pairs})
    print(f"eco patch: {len(wanted)} nets in the new cones, {alike} alike a start net, "
          f"{len(shared)} proved equal and shared")

    # collect the new cones, down to registers, ports and shared nets
    copied = set()
    stack = [new_points[key][2] for key in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net in shared or net.startswith("const"):
            continue
        seen.add(net)
        instance, _ = new.driver[net]
        if instance == "port" or is_leaf(new, instance):
            continue
        copied.add(instance)
        master, pins = new.instances[instance]
        directions = cells[master]["pins"]
        stack.extend(bit for name, bit in pins.items() if directions[name] == "INPUT")
    for name in added:
        copied.add(new_registers[name])

    # name the new cells and nets
    new_names = {}
    for index, name in enumerate(sorted(copied)):
        new_names[name] = name if base_name(name) in added else f"{arguments.prefix}cell_{index}"
    net_names = {}

    def reference(net):
        """Give the start layout's object that carries a net of the new netlist."""
        if net.startswith("const"):
            fail(f"a constant {net} feeds the patch directly")
        instance, pin = new.driver[net]
        if instance == "port":
            if net not in start.inputs:
                fail(f"input {net} is not a port of the start")
            return tcl_word(f"port {tcl_word(net)}")
        if net in shared:
            driver, driver_pin = start.driver[shared[net]]
            return tcl_word(f"pin {tcl_word(driver)} {driver_pin}")
        if instance in copied:
            if net not in net_names:
                net_names[net] = f"{arguments.prefix}net_{len(net_names)}"
            return tcl_word(f"new {net_names[net]}")
        if not is_leaf(new, instance):
            fail(f"net {net} is driven by {instance}, outside the patch and not a register")
        base = base_name(instance)
        if base not in start_registers:
            fail(f"leaf {instance} of the patch is not in the start layout")
        return tcl_word(f"pin {tcl_word(start_registers[base])} {pin}")

    # write the patch as Tcl data
    lines = ["# Functional ECO patch, written by scripts/eco_patch.py", ""]
    cell_lines = []
    connection_lines = []
    flop_lines = []
    for name in sorted(copied, key=lambda item: new_names[item]):
        master, pins = new.instances[name]
        directions = cells[master]["pins"]
        cell_lines.append(f"    {{{tcl_word(new_names[name])} {master}}}")
        for pin, net in sorted(pins.items()):
            if base_name(name) in added and pin == "CLK":
                continue
            if directions[pin] == "OUTPUT" and net not in net_names:
                net_names[net] = f"{arguments.prefix}net_{len(net_names)}"
            connection_lines.append(f"    {{{tcl_word(new_names[name])} {pin} {reference(net)}}}")
        if base_name(name) in added:
            root = clock_root(new, name)
            kind, where = root.split(" ", 1) if root.startswith("port") else ("pin", root)
            flop_lines.append(f"    {{{tcl_word(name)} {kind} {tcl_word(where)}}}")
    endpoint_lines = []
    for key in changed:
        instance, pin, net = new_points[key]
        if base_name(instance) in added:
            continue
        target = start_registers.get(base_name(instance), instance)
        if target not in start.instances:
            fail(f"endpoint {key} is not in the start layout")
        endpoint_lines.append(f"    {{{tcl_word(target)} {pin} {reference(net)}}}")
    lines.append("set eco_cells {")
    lines.extend(cell_lines)
    lines.append("}")
    lines.append("set eco_nets {")
    lines.extend(f"    {name}" for name in sorted(set(net_names.values()), key=lambda text: int(text.rsplit('_', 1)[1])))
    lines.append("}")
    lines.append("set eco_connections {")
    lines.extend(connection_lines)
    lines.append("}")
    lines.append("set eco_endpoints {")
    lines.extend(endpoint_lines)
    lines.append("}")
    lines.append("set eco_flops {")
    lines.extend(flop_lines)
    lines.append("}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    # report what changes
    functions = defaultdict(int)
    for name in copied:
        functions[function_of(new.instances[name][0])] += 1
    report = [f"endpoints changed: {len(changed)}", f"registers added: {len(added)}",
              f"cells copied: {len(copied)}", f"nets created: {len(set(net_names.values()))}", ""]
    report += ["changed endpoints:"] + [f"  {key}" for key in changed]
    report += ["", "added registers:"] + [f"  {name}" for name in added]
    report += ["", "copied cells by function:"] + [f"  {key} {value}" for key, value in sorted(functions.items())]
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print(f"eco patch: {len(copied)} cells and {len(set(net_names.values()))} nets to add, "
          f"{len(endpoint_lines)} start pins to reconnect; patch {arguments.out}")


if __name__ == "__main__":
    main()
