#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

CHAIN_COUNT = 16
BALANCE = 0.10
TOP = "gctx"
TESTBENCH_TOP = "scan_flush_tb"
TESTBENCH = pathlib.Path(__file__).resolve().parent.parent / "tb" / "scan" / "scan_flush_tb.sv"
MAX_CYCLES = 8192


class CheckError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(expression):
    """Name of the single net in a connection, without escapes."""
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression[1:].split()[0]
    return re.sub(r"\s+", "", expression)


def split_top_level(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def read_port_directions(paths):
    """Direction of every port of every module in the given model files."""
    directions = {}
    for path in paths:
        directions.update(read_port_directions_from_text(pathlib.Path(path).read_text()))
    return directions


def read_port_directions_from_text(text):
    directions = {}
    text = strip_comments(text)
    for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        name, header, body = match.group(1), match.group(2), match.group(3)
        pins = {}
        for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*?)(?=[;)]|\b(?:input|output|inout)\b)",
                                       header + ";" + body):
            words = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic|signed)\b", " ", declaration.group(2))
            for pin in re.findall(r"[A-Za-z_]\w*", words):
                pins[pin] = declaration.group(1)
        directions[name] = pins
    return directions


class Netlist:
    """Flat structural netlist: instances with their pin connections."""

    def __init__(self, path, top):
        text = strip_comments(pathlib.Path(path).read_text())
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise CheckError(f"{path}: module {top} not found")
        body = match.group(1)
        self.ports = {}
        self.instances = {}
        self.assigns = []
        statements = re.split(r";", body)
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output", "inout"):
                width = re.search(r"\[(\d+):(\d+)\]", statement)
                names = re.sub(r"\[[^\]]*\]", " ", statement).split()[1:]
                for name in names:
                    name = name.strip(",\\")
                    if width:
                        high, low = int(width.group(1)), int(width.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = keyword
                    else:
                        self.ports[name] = keyword
            elif keyword in ("wire", "reg", "supply0", "supply1", "tri"):
                continue
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.assigns.append((net_name(left), net_name(right)))
            elif keyword == "endmodule":
                break
            else:
                instance = re.match(r"(\\?[^\s(]+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$", statement, re.S)
                if not instance:
                    raise CheckError(f"{path}: cannot read statement '{statement[:80]}'")
                master, name, connections = instance.groups()
                name = name.lstrip("\\")
                pins = {}
                for connection in split_top_level(connections):
                    pin = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
                    if not pin:
                        raise CheckError(f"{path}: instance {name} has a connection by order")
                    expression = pin.group(2).strip()
                    if expression.startswith("{"):
                        pins[pin.group(1)] = [net_name(part) for part in split_top_level(expression[1:-1])]
                    elif expression:
                        pins[pin.group(1)] = net_name(expression)
                self.instances[name] = (master, pins)

    def connectivity(self, directions):
        """Driver and loads of every net, as (instance, pin) pairs."""
        drivers, loads = {}, {}
        for port, kind in self.ports.items():
            if kind == "input":
                drivers[port] = ("PORT", port)
            else:
                loads.setdefault(port, []).append(("PORT", port))
        missing = set()
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                missing.add(master)
                continue
            for pin, nets in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise CheckError(f"{master} has no pin {pin} (instance {name})")
                for net in nets if isinstance(nets, list) else [nets]:
                    if direction == "output":
                        drivers[net] = (name, pin)
                    else:
                        loads.setdefault(net, []).append((name, pin))
        for left, right in self.assigns:
            loads.setdefault(right, []).append(("ASSIGN", left))
            drivers.setdefault(left, ("ASSIGN", right))
        return drivers, loads, missing


def is_scan_flop(directions, master):
    pins = directions.get(master, {})
    return "SI" in pins and "SE" in pins


def trace_chains(netlist, directions, chain_count=CHAIN_COUNT):
    """Follow each chain from scan_in[i] through buffers and inverters to a scan output."""
    drivers, loads, missing = netlist.connectivity(directions)
    if missing:
        raise CheckError(f"no model for {len(missing)} masters: {sorted(missing)[:5]}")
    masters = {name: master for name, (master, _) in netlist.instances.items()}
    outputs = {name: [(pin, net) for pin, net in pins.items()
                      if directions[master].get(pin) == "output" and isinstance(net, str)]
               for name, (master, pins) in netlist.instances.items()}

    def repeater(instance):
        """Inversion of a one-input, one-output cell, or None for any other cell."""
        master = masters.get(instance)
        if master is None:
            return None
        if re.match(r"^(BUF|HB)", master):
            return 0
        if re.match(r"^(CK)?INV", master):
            return 1
        return None

    def successors(net):
        """Scan inputs and output ports behind a net, with the inversions on the way."""
        found = []
        pending = [(net, 0, 0)]
        while pending:
            current, inversions, depth = pending.pop()
            if depth > 64:
                raise CheckError(f"net {net} passes more than 64 repeaters")
            for instance, pin in loads.get(current, []):
                if instance == "PORT":
                    if pin.startswith("scan_out["):
                        found.append(("PORT", pin, inversions))
                elif instance == "ASSIGN":
                    pending.append((pin, inversions, depth + 1))
                elif pin == "SI" and is_scan_flop(directions, masters[instance]):
                    found.append((instance, pin, inversions))
                elif repeater(instance) is not None:
                    for _, after in outputs[instance]:
                        pending.append((after, inversions + repeater(instance), depth + 1))
        return found

    chains = []
    seen = set()
    for chain in range(chain_count):
        port = f"scan_in[{chain}]"
        if port not in netlist.ports:
            raise CheckError(f"the netlist has no port {port}")
        net = port
        members, inversions, end = [], 0, None
        arrivals = []
        while True:
            after = successors(net)
            if len(after) != 1:
                where = members[-1] if members else port
                raise CheckError(f"chain {chain} {'forks' if after else 'breaks'} after {where}: "
                                 f"{[item[:2] for item in after[:4]]}")
            instance, pin, inverted = after[0]
            inversions += inverted
            if instance == "PORT":
                end = pin
                break
            if instance in seen:
                raise CheckError(f"chain {chain} meets {instance} a second time")
            seen.add(instance)
            members.append(instance)
            arrivals.append(inversions)
            if len(outputs[instance]) != 1:
                raise CheckError(f"scan flop {instance} has {len(outputs[instance])} connected outputs")
            output, net = outputs[instance][0]
            inversions += output == "QN"
        chains.append({"chain": chain, "members": members, "inversions": inversions, "end": end,
                       "arrivals": arrivals})
    scan_flops = {name for name, master in masters.items() if is_scan_flop(directions, master)}
    return chains, scan_flops, seen


def enable_faults(netlist, directions, port="scan_en"):
    """Scan flops and clock gates whose SE pin is not on the port through buffers."""
    drivers, _, _ = netlist.connectivity(directions)
    masters = {name: master for name, (master, _) in netlist.instances.items()}
    faults = []
    for name, (master, pins) in netlist.instances.items():
        if "SE" not in directions.get(master, {}):
            continue
        net, inversions = pins.get("SE"), 0
        for _ in range(64):
            source = drivers.get(net)
            if source is None or source[0] == "PORT":
                break
            if source[0] == "ASSIGN":
                net = source[1]
                continue
            instance = source[0]
            if re.match(r"^(BUF|HB)", masters[instance]):
                net = netlist.instances[instance][1].get("A")
            elif re.match(r"^(CK)?INV", masters[instance]):
                net, inversions = netlist.instances[instance][1].get("A"), inversions + 1
            else:
                break
        if source != ("PORT", port) or inversions % 2:
            faults.append(name)
    return faults


def read_chain_report(path):
    """Chain lengths and end flops as the flow wrote them."""
    report = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        report[int(words[0])] = (int(words[1]), words[2].replace("\\", ""), words[3].replace("\\", ""))
    return report


def balance_of(lengths):
    """Spread of the chains, (longest - shortest) / shortest."""
    if not lengths or min(lengths) == 0:
        return float("inf")
    return (max(lengths) - min(lengths)) / min(lengths)


def missing_models(netlist, directions):
    """Models for masters that the Liberty conversion leaves out: clock gates and physical cells."""
    text = []
    for master in sorted({master for master, _ in netlist.instances.values()} - set(directions)):
        pins = {}
        for name, (used, connections) in netlist.instances.items():
            if used == master:
                pins = connections
                break
        if re.match(r"^ICGx\d+\w*_ASAP7_75t_(L|R|SL)$", master) and set(pins) <= {"CLK", "ENA", "SE", "GCLK"}:
            text.append(f"module {master} (output GCLK, input ENA, input SE, input CLK);\n"
                        "  reg enable_latch;\n"
                        "  always @(*) if (!CLK) enable_latch = ENA | SE;\n"
                        "  assign GCLK = CLK & enable_latch;\n"
                        "endmodule\n")
        elif not pins and re.match(r"^(TAPCELL|FILLER|DECAP|FILL)", master):
            text.append(f"module {master} ();\nendmodule\n")
        else:
            raise CheckError(f"no simulation model for {master}")
    return "".join(text)


def make_pattern(lengths):
    """Per chain: 0011 repeated to fill it, then zeros with a single 1 placed by chain."""
    longest = max(lengths)
    fill = (longest + 16 + 3) // 4 * 4
    marker = fill + 16
    cycles = marker + 3 * CHAIN_COUNT + longest + 32
    if cycles > MAX_CYCLES:
        raise CheckError(f"{cycles} shift cycles exceed the testbench's {MAX_CYCLES}")
    streams = []
    for chain in range(CHAIN_COUNT):
        bits = ["0011"[(cycle + chain) % 4] for cycle in range(fill)]
        bits += ["0"] * (cycles - fill)
        bits[marker + 3 * chain] = "1"
        streams.append("".join(bits))
    return streams, cycles


def measure(stream, trace):
    """Delay and inversion at which the output repeats the input, or None."""
    inverted = stream.translate(str.maketrans("01", "10"))
    cycles = len(stream)
    marker = stream.rfind("1")
    found = []
    for delay in range(1, cycles - marker):
        window = trace[delay:]
        if window == stream[:cycles - delay]:
            found.append((delay, 0))
        if window == inverted[:cycles - delay]:
            found.append((delay, 1))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the flow")
    parser.add_argument("--cells", required=True, help="cell models built from the Liberty")
    parser.add_argument("--macros", nargs="+", required=True, help="macro simulation models")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    simulate = os.environ.get("CHECK_SIMULATE")
    if not simulate:
        raise CheckError("CHECK_SIMULATE is not set, so there is no simulator")
    for path in [args.netlist, args.chains, args.cells, *args.macros, TESTBENCH]:
        if not pathlib.Path(path).is_file():
            raise CheckError(f"{path} is missing")
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # trace the chains in the netlist
    print(f"scan flush: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist, TOP)
    directions = read_port_directions([args.cells, *args.macros])
    gaps = missing_models(netlist, directions)
    gap_file = work / "gap_cells.v"
    gap_file.write_text(gaps)
    directions.update(read_port_directions([gap_file]))
    chains, scan_flops, on_chains = trace_chains(netlist, directions)
    report = read_chain_report(args.chains)
    lengths = [len(chain["members"]) for chain in chains]
    failures = []

    def expect(condition, text):
        if not condition:
            failures.append(text)
            print(f"scan flush: FAIL {text}", flush=True)

    print(f"scan flush: {len(scan_flops)} scan flops, {len(on_chains)} on {len(chains)} chains", flush=True)
    expect(len(chains) == CHAIN_COUNT, f"{len(chains)} chains, not {CHAIN_COUNT}")
    expect(on_chains == scan_flops, f"{len(scan_flops - on_chains)} scan flops are on no chain")
    expect(sorted(report) == list(range(CHAIN_COUNT)), f"the chain report lists chains {sorted(report)}")
    for chain in chains:
        index = chain["chain"]
        expect(chain["end"] == f"scan_out[{index}]", f"chain {index} ends on {chain['end']}")
        if index in report:
            length, first, last = report[index]
            expect(length == len(chain["members"]) and first == chain["members"][0] and last == chain["members"][-1],
                   f"chain {index} is {len(chain['members'])} flops from {chain['members'][0]}, "
                   f"the report gives {length} from {first}")
    unenabled = enable_faults(netlist, directions)
    expect(not unenabled, f"{len(unenabled)} cells have SE off scan_en, such as {unenabled[:3]}")
    spread = balance_of(lengths)
    print(f"scan flush: chains of {min(lengths)} to {max(lengths)} flops, spread {100 * spread:.2f}% "
          f"(longest less shortest, over shortest), limit {100 * BALANCE:.0f}%", flush=True)
    expect(spread <= BALANCE, f"chains differ by {100 * spread:.2f}%")

    # write the stimulus and the file list
    streams, cycles = make_pattern(lengths)
    pattern_file = work / "pattern.mem"
    pattern_file.write_text("".join("".join(streams[chain][cycle] for chain in reversed(range(CHAIN_COUNT))) + "\n"
                                    for cycle in range(cycles)))
    trace_file = work / "trace.txt"
    trace_file.unlink(missing_ok=True)
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(pathlib.Path(path).resolve()) for path in
                                   [args.cells, gap_file, *args.macros, args.netlist, TESTBENCH]) + "\n")

    # shift the pattern through every chain
    command = shlex.split(simulate.format(files=file_list, top=TESTBENCH_TOP, work=work))
    command += [f"+pattern={pattern_file.resolve()}", f"+trace={trace_file.resolve()}", f"+cycles={cycles}"]
    print(f"scan flush: shifting {cycles} cycles, log {work / 'simulation.log'}", flush=True)
    started = time.time()
    with open(work / "simulation.log", "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation ran past {args.timeout} s")
        except OSError as error:
            raise CheckError(f"the simulator cannot start: {error}")
    log_text = (work / "simulation.log").read_text()
    print(f"scan flush: simulation took {time.time() - started:.0f} s", flush=True)
    if result.returncode != 0 or f"done after {cycles} cycles" not in log_text:
        print("\n".join(log_text.splitlines()[-15:]))
        raise CheckError(f"the simulation failed (exit {result.returncode})")
    lines = trace_file.read_text().split()
    if len(lines) != cycles or any(len(line) != CHAIN_COUNT for line in lines):
        raise CheckError(f"the trace holds {len(lines)} lines, not {cycles} of {CHAIN_COUNT} bits")

    # compare each output with its input, delayed by the chain length
    print(f"scan flush: {'chain':>5} {'flops':>5} {'delay':>5} {'unknown':>7} {'inversions':>10} {'out':>8}")
    for chain in chains:
        index = chain["chain"]
        trace = "".join(line[CHAIN_COUNT - 1 - index].lower() for line in lines)
        unknown = len(trace) - len(trace.lstrip("xz"))
        expect(not re.search(r"[^01]", trace[unknown:]), f"chain {index} gives an unknown value after cycle {unknown}")
        found = measure(streams[index], trace)
        length = len(chain["members"])
        expected = (length, chain["inversions"] % 2)
        polarity = "inverted" if expected[1] else "true"
        delay = ", ".join(f"{delay}{'i' if inverted else ''}" for delay, inverted in found) or "none"
        print(f"scan flush: {index:>5} {length:>5} {delay:>5} {unknown:>7} {chain['inversions']:>10} {polarity:>8}")
        expect(found == [expected], f"chain {index}: {length} flops, {polarity}, but the output matches at {delay}")
        # The first sample follows the first rising edge, so a chain of L flops from an unknown start
        # gives L-1 unknown samples. A two-state simulator gives none.
        expect(unknown in (0, length - 1), f"chain {index}: the output is unknown for {unknown} cycles, "
               f"not {length - 1}")

    if failures:
        print(f"scan flush: FAILED, {len(failures)} faults")
        return 1
    print(f"scan flush: passed, {CHAIN_COUNT} chains shift {sum(lengths)} flops")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan flush: FAILED, {error}")
        sys.exit(1)
