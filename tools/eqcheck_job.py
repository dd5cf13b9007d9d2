#!/usr/bin/env python3
"""Equivalence job for the placed netlist."""

import argparse
import pathlib
import re
import sys


def strip_scan_outputs(text):
    """Turn the scan_out port of gctx into a wire, since the reference has no such port."""
    header = re.search(r"module\s+gctx\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("eqcheck job: no module gctx in the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        sys.exit("eqcheck job: the netlist has no scan_out port")
    ports.remove("scan_out")
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit("eqcheck job: no declaration of scan_out in the netlist")
    return text


def set_apart(text, pins, masters):
    """Drop the named pin connections of every macro instance, so that the checker leaves them out."""
    dropped = 0
    pattern = re.compile(r"^(\s*(?:" + "|".join(map(re.escape, masters)) + r")\s+\S+\s*\()(.*?)(^\s*\);)",
                         re.M | re.S)

    def drop(match):
        nonlocal dropped
        lines = match.group(2).splitlines(True)
        kept = [line for line in lines if not re.match(r"\s*\.(" + "|".join(pins) + r")\(", line)]
        dropped += len(lines) - len(kept)
        if kept and kept[-1].rstrip().endswith(","):
            kept[-1] = kept[-1].rstrip().rstrip(",") + "\n"
        return match.group(1) + "".join(kept) + match.group(3)

    text = pattern.sub(drop, text)
    return text, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=1200)
    parser.add_argument("--findings", help="findings of the reference")
    parser.add_argument("--golden", help="a gate-level golden netlist in place of the RTL reference")
    parser.add_argument("--boxes", help="the macro boxes of the reference, for a gate-level golden")
    parser.add_argument("--paired", action="store_true",
                        help="compare a gate-level golden register by register, to list every difference")
    parser.add_argument("--rename", action="append", default=[], metavar="INSTANCE=REGISTER",
                        help="a used spare flop and the register that it holds")
    parser.add_argument("--set-apart", action="append", default=[], metavar="PIN",
                        help="a macro pin left out of both the reference and the netlist")
    parser.add_argument("--macros", nargs="*", default=[], help="the macro masters whose pins are set apart")
    parser.add_argument("libraries", nargs="+")
    args = parser.parse_args()

    out = pathlib.Path(args.out)

    # a netlist against another release's RTL, with macro pins set apart in both
    netlist = strip_scan_outputs(pathlib.Path(args.netlist).read_text())
    if args.set_apart:
        if not args.findings or not args.macros:
            sys.exit("eqcheck job: --set-apart needs --findings and --macros")
        reference, in_reference = set_apart((out / "in" / "ref.v").read_text(), args.set_apart, args.macros)
        netlist, in_netlist = set_apart(netlist, args.set_apart, args.macros)
        if in_reference == 0 or in_reference != in_netlist:
            sys.exit(f"eqcheck job: {in_reference} macro pins set apart in the reference, {in_netlist} in the netlist")
        (out / "in" / "ref.v").write_text(reference)
        print(f"eqcheck job: {in_reference} macro pins ({', '.join(args.set_apart)}) set apart in both designs")

    # name each used spare flop after the register that it holds, as synthesis names a plain flop,
    # since the checker pairs registers by name and finds no partner for a flop of another name
    for pair in args.rename:
        instance, register = pair.split("=", 1)
        register += "$_DFF_P_"
        netlist, count = re.subn(rf"^(\s*\w+\s+){re.escape(instance)}(\s*\()", rf"\1\\{register} \2", netlist,
                                 flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck job: {count} instances named {instance} in the netlist")
        print(f"eqcheck job: {instance} named {register} in the checker's copy")
    (out / "in" / "net.v").write_text(netlist)
    print(f"eqcheck job: {args.netlist} with scan_out taken off, {len(args.libraries)} libraries")
    libraries = ", ".join(f"'{library}'" for library in args.libraries)

    # a netlist against a netlist: both read as cells, with the macros as boxes
    if args.golden:
        if not args.boxes:
            sys.exit("eqcheck job: a gate-level golden needs --boxes")
        golden = strip_scan_outputs(pathlib.Path(args.golden).read_text())
        (out / "in" / "golden.v").write_text(golden)
        (out / "in" / "boxes.v").write_text(pathlib.Path(args.boxes).read_text())
        print(f"eqcheck job: golden {args.golden} with scan_out taken off")
        job = f"""input_paths:
  - ['in/golden.v', 'in/boxes.v']
  - ['in/net.v', 'in/boxes.v']
verilog_design1_top: 'gctx'
verilog_design2_top: 'gctx'
liberty_files: [{libraries}]
{"registers: paired" if args.paired else "mode: replace"}
max_reported_differences: 200
golden_x: free
coarse_cells: false
clock: ['clk']
control_rule: off
constants: {{scan_en: 0}}
threads: {args.threads}
budget_wall_s: {args.wall}
report_json: 'report.json'
"""
        (out / "job.yaml").write_text(job)
        return
    if not args.findings:
        sys.exit("eqcheck job: an RTL reference needs --findings")

    # An x that the RTL leaves open may take any value in the netlist.
    kinds = {line.split()[0] for line in pathlib.Path(args.findings).read_text().splitlines() if line.strip()}
    open_values = sorted(kinds & {"x", "undriven", "full_case", "parallel_case"})
    golden_x = "dont_care" if open_values else "free"
    print(f"eqcheck job: golden_x {golden_x}" + (f", the RTL leaves {', '.join(open_values)}" if open_values else ""))

    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'gctx'
verilog_design2_top: 'gctx'
liberty_files: [{libraries}]
mode: replace
golden_x: {golden_x}
coarse_cells: true
clock: ['clk']
control_rule: off
constants: {{scan_en: 0}}
hints: ['in/stages']
threads: {args.threads}
budget_wall_s: {args.wall}
report_json: 'report.json'
"""
    (out / "job.yaml").write_text(job)


if __name__ == "__main__":
    main()
