#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

import scan_flush

TESTBENCH_TOP = "four_state_tb"
TESTBENCH = pathlib.Path(__file__).resolve().parent.parent / "tb" / "four_state" / "four_state_tb.sv"
RESET_EDGES = 4
RUN_EDGES = 200

# Both resets pass two synchronizer flops (edges 1 and 2). The divider leaves its unknown start at
# edge 3, so clk_ctl has a clean edge 4 that sets the control reset stage, and the control
# registers take the reset at edge 5. The main domain is done one edge earlier.
KNOWN_FROM_EDGE = 5

# scan_out is tied low in the RTL. In a netlist it is the last flop of a chain, which holds
# data that no reset clears, so it is left out there.
NETLIST_EXEMPT = {"scan_out"}


class CheckError(Exception):
    pass


def expand(name):
    match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{base}[{bit}]" for bit in range(high, low - 1, -1)]


def read_trace(path):
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("edge "):
        raise CheckError(f"{path} has no header")
    fields = lines[0].split()[1:]
    samples = []
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != len(fields) + 1 or not words[0].isdigit():
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        bits = {}
        for field, value in zip(fields, words[1:]):
            names = expand(field)
            if len(names) != len(value):
                raise CheckError(f"{path}:{number}: {field} has {len(value)} bits")
            bits.update(zip(names, value.lower()))
        samples.append((int(words[0]), bits))
    return fields, samples


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", choices=["rtl", "netlist"], required=True)
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--netlist", help="netlist, with the cell models among the sources")
    parser.add_argument("sources", nargs="+", help="design sources and models")
    args = parser.parse_args()
    if (args.design == "netlist") != bool(args.netlist):
        raise CheckError("--netlist is given with --design netlist, and only then")

    simulate = os.environ.get("CHECK_SIMULATE")
    if not simulate:
        raise CheckError("CHECK_SIMULATE is not set, so there is no simulator")
    for path in [*args.sources, TESTBENCH]:
        if not pathlib.Path(path).is_file():
            raise CheckError(f"{path} is missing")
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # add models for the cells that the Liberty conversion leaves out
    sources = list(args.sources)
    if args.netlist:
        if not pathlib.Path(args.netlist).is_file():
            raise CheckError(f"{args.netlist} is missing")
        netlist = scan_flush.Netlist(args.netlist, scan_flush.TOP)
        directions = scan_flush.read_port_directions(sources)
        gap_file = work / "gap_cells.v"
        gap_file.write_text(scan_flush.missing_models(netlist, directions))
        sources += [gap_file, args.netlist]

    # run the reset sequence from an unknown start
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(pathlib.Path(path).resolve()) for path in [*sources, TESTBENCH]) + "\n")
    trace_file = work / "trace.txt"
    trace_file.unlink(missing_ok=True)
    command = shlex.split(simulate.format(files=file_list, top=TESTBENCH_TOP, work=work))
    command += [f"+trace={trace_file.resolve()}"]
    log_file = work / "simulation.log"
    print(f"four-state: simulating {args.netlist or 'the RTL'} from an unknown start, log {log_file}", flush=True)
    started = time.time()
    with open(log_file, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation ran past {args.timeout} s")
        except OSError as error:
            raise CheckError(f"the simulator cannot start: {error}")
    log_text = log_file.read_text()
    print(f"four-state: simulation took {time.time() - started:.0f} s", flush=True)
    for line in log_text.splitlines():
        if line.startswith("four-state tb:"):
            print(f"four-state: {line[len('four-state tb: '):]}")
    if result.returncode != 0 or f"done after {RUN_EDGES} edges" not in log_text:
        print("\n".join(line for line in log_text.splitlines()[-15:] if not line.startswith("four-state tb:")))
        raise CheckError(f"the simulation failed (exit {result.returncode})")
    if f"resets released after edge {RESET_EDGES}" not in log_text:
        raise CheckError(f"the resets were not released after edge {RESET_EDGES}")

    # find the last unknown sample of every output
    fields, samples = read_trace(trace_file)
    edges = [edge for edge, _ in samples]
    if edges != list(range(1, RUN_EDGES + 1)):
        raise CheckError(f"the trace holds edges {edges[:3]} to {edges[-1:]}, not 1 to {RUN_EDGES}")
    outputs = [field for field in fields if field != "rst_n"]
    exempt = NETLIST_EXEMPT if args.design == "netlist" else set()
    failures = []
    print(f"four-state: resets held for edges 1 to {RESET_EDGES}, outputs must be known from edge "
          f"{KNOWN_FROM_EDGE} to {RUN_EDGES} (two synchronizer edges, one for the divider, one for the "
          f"control reset stage and one for the control registers)")
    print(f"four-state: {'output':<16} {'known from':>10} {'final':>16}")
    for field in outputs:
        base = re.sub(r"\[.*", "", field)
        bits = expand(field)
        unknown = [edge for edge, values in samples if any(values[bit] not in "01" for bit in bits)]
        known_from = unknown[-1] + 1 if unknown else 1
        final = "".join(samples[-1][1][bit] for bit in bits)
        note = ""
        if base in exempt:
            note = " (not checked in a netlist)"
        elif known_from > KNOWN_FROM_EDGE:
            failures.append(field)
            note = f" FAIL, unknown at edge {unknown[-1]}"
        shown = known_from if known_from <= RUN_EDGES else "never"
        print(f"four-state: {field:<16} {shown:>10} {final:>16}{note}")

    if "accesses unfinished" in log_text:
        failures.append("the register accesses")
        print("four-state: FAIL the register accesses did not finish")

    checked = [field for field in outputs if re.sub(r"\[.*", "", field) not in exempt]
    if failures:
        print(f"four-state: FAILED: {', '.join(failures)}")
        return 1
    print(f"four-state: passed, {len(checked)} control outputs known from edge {KNOWN_FROM_EDGE}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"four-state: FAILED, {error}")
        sys.exit(1)
