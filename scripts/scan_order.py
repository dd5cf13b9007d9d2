#!/usr/bin/env python3
"""Write the order of every scan chain of a netlist, for the hand-off."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from scan_flush import TOP, CheckError, Netlist, missing_models, read_port_directions, trace_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="cell models built from the Liberty")
    parser.add_argument("--macros", nargs="+", required=True, help="macro simulation models")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # trace the chains
    print(f"scan order: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist, TOP)
    directions = read_port_directions([args.cells, *args.macros])
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    gap_file = work / "gap_cells.v"
    gap_file.write_text(missing_models(netlist, directions))
    directions.update(read_port_directions([gap_file]))
    chains, scan_flops, on_chains = trace_chains(netlist, directions)
    if on_chains != scan_flops:
        raise CheckError(f"{len(scan_flops - on_chains)} scan flops are on no chain")

    # write one line a flop, from scan-in to scan-out
    lines = [f"# Scan chains of {TOP}, traced from {pathlib.Path(args.netlist).name} by scripts/scan_order.py.",
             "# Every flop shifts on the rising edge of clk while scan_en is high, which opens every clock",
             "# gate, clk_ctl's included. Each SDFH flop drives the next scan input from QN, so a value",
             "# inverts at every flop, and at every inverter that the router put on the way. A chain line",
             "# counts the inversions from the scan input to the scan output, and a flop line those from",
             "# the scan input to the flop's SI pin, the flop's QN not included.",
             "# chain <index> <scan input> <scan output> <flops> <inversions>",
             "# <position, 1 next to the scan input> <instance> <inversions>"]
    for chain in chains:
        index = chain["chain"]
        lines.append(f"chain {index} scan_in[{index}] {chain['end']} {len(chain['members'])} {chain['inversions']}")
        lines += [f"{position} {name} {inverted}"
                  for position, (name, inverted) in enumerate(zip(chain["members"], chain["arrivals"]), 1)]
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    lengths = [len(chain["members"]) for chain in chains]
    print(f"scan order: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"scan order: FAILED, {error}")
        sys.exit(1)
