#!/usr/bin/env python3
"""Garcinia-CTX clock report"""

import argparse
import csv
import statistics
import sys

# Clock targets of the specification, in ps and percent of standard-cell area.
INSERTION_LIMIT_PS = {"clk": 350.0, "clk_ctl": 420.0}
SKEW_LIMIT_PS = 80.0
HOLD_SHARE_LIMIT_PCT = 10.0

CORNERS = ("slow", "fast")
MACRO_GROUPS = ("state_bank", "staging", "bitmap", "page_map")
SINK_KINDS = ("flop", "macro")

# interfaces of the port registers, with their clock
INTERFACES = {"intake": "clk", "replay": "clk", "memory": "clk", "drain": "clk", "axi": "clk_ctl"}
# The top balances the command processor and the memory client to their mean together.
BALANCED = ("intake", "replay", "memory")


def read_arrivals(path):
    """Return the header figures and the arrival rows of a file from clock_arrivals.tcl."""
    figures = {}
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                key, value = line[1:].split()
                figures[key] = float(value)
            elif line.strip():
                lines.append(line)
    rows = []
    for row in csv.DictReader(lines, delimiter="\t"):
        row["early_ps"] = float(row["early_ps"])
        row["late_ps"] = float(row["late_ps"])
        row["mid_ps"] = (row["early_ps"] + row["late_ps"]) / 2
        rows.append(row)
    return figures, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", help="arrival file written by scripts/clock_arrivals.tcl")
    parser.add_argument("--routed", action="store_true", help="fail unless the arrivals come from routed wires")
    parser.add_argument("--out", help="file for a copy of the report")
    args = parser.parse_args()

    report = []
    failures = []

    def say(text):
        print(text)
        report.append(text)

    def judge(ok, text):
        say(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            failures.append(text)

    print(f"clock report: reading {args.arrivals}")
    try:
        figures, rows = read_arrivals(args.arrivals)
    except (OSError, ValueError, KeyError) as error:
        print(f"clock report: FAIL, cannot read {args.arrivals}: {error}")
        return 1

    for key in ("routed", "cell_area_um2", "hold_area_um2", "hold_cells"):
        if key not in figures:
            failures.append(f"the file gives no {key}")
            say(f"FAIL  the file gives no {key}")
    if args.routed and figures.get("routed") != 1:
        judge(False, "the arrivals come from placement estimates, not routed wires")

    # insertion and skew per clock and corner
    # Min is the earliest early arrival and max the latest late one, with the derates. Mean, skew
    # and the macro spreads take the midpoint of early and late at each pin, as the port budgets do.
    say("")
    say(f"{'corner':6} {'clock':8} {'sinks':>6} {'min':>7} {'max':>7} {'mean':>7} {'skew':>7}  (ps)")
    means = {}
    for corner in CORNERS:
        for clock, limit in INSERTION_LIMIT_PS.items():
            sinks = [row for row in rows if row["corner"] == corner and row["clock"] == clock
                     and row["kind"] in SINK_KINDS]
            if not sinks:
                judge(False, f"{clock} at {corner}: no arrivals, so insertion and skew cannot be computed")
                continue
            early = min(row["early_ps"] for row in sinks)
            late = max(row["late_ps"] for row in sinks)
            mids = [row["mid_ps"] for row in sinks]
            skew = max(mids) - min(mids)
            means[corner, clock] = statistics.mean(mids)
            say(f"{corner:6} {clock:8} {len(sinks):6d} {early:7.1f} {late:7.1f} {means[corner, clock]:7.1f} {skew:7.1f}")
            judge(late <= limit, f"{clock} at {corner}: insertion {late:.1f} ps, limit {limit:.0f}")
            judge(skew <= SKEW_LIMIT_PS, f"{clock} at {corner}: skew {skew:.1f} ps, limit {SKEW_LIMIT_PS:.0f}")

        # The divided clock is timed against clk across the boundary, so both trees count together.
        both = [row["mid_ps"] for row in rows if row["corner"] == corner and row["clock"] in INSERTION_LIMIT_PS
                and row["kind"] in SINK_KINDS]
        if both:
            skew = max(both) - min(both)
            judge(skew <= SKEW_LIMIT_PS, f"clk and clk_ctl at {corner}: skew {skew:.1f} ps, limit {SKEW_LIMIT_PS:.0f}")

    # arrival spread of each macro group against the flops on clk
    say("")
    say(f"{'corner':6} {'group':10} {'pins':>5} {'min':>7} {'max':>7} {'spread':>7} {'to flops':>9}  (ps)")
    for corner in CORNERS:
        flops = [row["mid_ps"] for row in rows if row["corner"] == corner and row["clock"] == "clk"
                 and row["kind"] == "flop"]
        for group in MACRO_GROUPS:
            pins = [row["mid_ps"] for row in rows if row["corner"] == corner and row["kind"] == "macro"
                    and row["group"] == group]
            if not pins or not flops:
                judge(False, f"{group} at {corner}: no macro or flop arrivals")
                continue
            offset = statistics.mean(pins) - statistics.mean(flops)
            say(f"{corner:6} {group:10} {len(pins):5d} {min(pins):7.1f} {max(pins):7.1f} "
                f"{max(pins) - min(pins):7.1f} {offset:+9.1f}")

    # arrival at the port registers of each interface
    # Port budgets count from the mean arrival at these registers, so the figures are the ones
    # that the top must balance its own registers to.
    say("")
    say(f"{'corner':6} {'interface':20} {'clock':8} {'regs':>5} {'min':>7} {'max':>7} {'mean':>7} {'range':>7}  (ps)")
    for corner in CORNERS:
        ports = [row for row in rows if row["corner"] == corner and row["kind"] == "port"]
        for interface, clock in list(INTERFACES.items()) + [("+".join(BALANCED), "clk")]:
            # A register on the ports of two interfaces counts once in their sum.
            members = interface.split("+")
            registers = list({row["pin"]: row for row in ports if row["group"] in members}.values())
            if not registers:
                judge(False, f"{interface} at {corner}: no port register arrivals")
                continue
            mids = [row["mid_ps"] for row in registers]
            say(f"{corner:6} {interface:20} {clock:8} {len(mids):5d} {min(mids):7.1f} {max(mids):7.1f} "
                f"{statistics.mean(mids):7.1f} {max(mids) - min(mids):7.1f}")
            strays = sorted({row["clock"] for row in registers} - {clock})
            if strays:
                judge(False, f"{interface} at {corner}: port registers on {', '.join(strays)}, not only on {clock}")
    unknown = sorted({row["group"] for row in rows if row["kind"] == "port"} - set(INTERFACES))
    if unknown:
        judge(False, f"port registers of unknown interfaces: {', '.join(unknown)}")

    # hold buffers
    say("")
    if figures.get("cell_area_um2", 0) > 0 and "hold_area_um2" in figures:
        share = 100 * figures["hold_area_um2"] / figures["cell_area_um2"]
        say(f"hold buffers: {figures.get('hold_cells', 0):.0f} cells, {figures['hold_area_um2']:.1f} um2 "
            f"of {figures['cell_area_um2']:.1f} um2 standard-cell area")
        judge(share < HOLD_SHARE_LIMIT_PCT, f"hold-buffer share {share:.2f}%, limit {HOLD_SHARE_LIMIT_PCT:.0f}%")
    else:
        judge(False, "hold-buffer share cannot be computed")

    say("")
    say(f"clock report: {f'FAIL, {len(failures)} checks failed' if failures else 'all targets met'}")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(report) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
