#!/usr/bin/env python3
# Sign-off power by group

import argparse
import csv
import json
import os
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REPORT_KEYS = ["power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
               "clock_power_mw", "sequential_power_mw", "combinational_power_mw"]
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ENABLES = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
TOLERANCE_MW = 0.1


class Unusable(Exception):
    pass


def progress(text):
    print(f"power groups: {text}", flush=True)


def read_report(path):
    try:
        figures = json.loads(path.read_text())["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unusable(f"{path}: no figures ({error})")
    missing = [key for key in REPORT_KEYS if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise Unusable(f"{path}: no figure {', '.join(missing)}")
    progress(f"read {path}, power_mw {figures['power_mw']:.3f} mW")
    return figures


def read_limits(path):
    try:
        macro_mw = tomllib.loads(path.read_text())["power"]["macro_mw"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unusable(f"{path}: no [power] macro_mw ({error})")
    if not macro_mw or not all(isinstance(value, (int, float)) for value in macro_mw.values()):
        raise Unusable(f"{path}: [power] macro_mw is empty or not numeric")
    progress(f"read {path}, macro_mw for {', '.join(sorted(macro_mw))}")
    return macro_mw


def read_instances(path):
    rows = []
    try:
        with open(path, newline="") as table:
            reader = csv.reader(table, delimiter="\t")
            header = next(reader, None)
            if header != COLUMNS:
                raise Unusable(f"{path}: header {header}, expected {COLUMNS}")
            for number, fields in enumerate(reader, start=2):
                if len(fields) != len(COLUMNS):
                    raise Unusable(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
                try:
                    internal, switching, leakage, total = (float(field) for field in fields[2:])
                except ValueError:
                    raise Unusable(f"{path}:{number}: power is not a number: {fields[2:]}")
                # check the sum of each row, to catch shifted columns
                if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                    raise Unusable(f"{path}:{number}: internal, switching and leakage do not add up to total_w")
                rows.append((fields[0], fields[1], internal, switching, leakage))
    except OSError as error:
        raise Unusable(f"{path}: {error}")
    if not rows:
        raise Unusable(f"{path}: no instances")
    progress(f"read {path}, {len(rows)} instances")
    return rows


def read_activity(path):
    activity = {}
    tail = 0
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unusable(f"{path}: {error}")

    # The table is followed by the Tcl that applies it, and nothing else may come after that.
    for number, line in enumerate(lines, start=1):
        if line.startswith('set "::so::activity('):
            match = ACTIVITY.match(line)
            if not match or tail:
                raise Unusable(f"{path}:{number}: unreadable activity line: {line}")
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise Unusable(f"{path}:{number}: rate or duty is not a number: {line}")
            if rate < 0 or not 0 <= duty <= 1:
                raise Unusable(f"{path}:{number}: rate or duty out of range: {line}")
            activity[match.group(1).replace("\\", "")] = (rate, duty)
        elif activity:
            tail += 1
        else:
            raise Unusable(f"{path}:{number}: expected an activity line, found: {line}")
    if not activity:
        raise Unusable(f"{path}: no activity lines")
    progress(f"read {path}, {len(activity)} pins, {tail} lines of Tcl after the table")
    return activity


def read_clock_energies(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise Unusable(f"{path}: {error}")
    energies = {}
    starts = list(re.finditer(r"\b(?:pin|bus)\(\s*(\w+)\s*\)", text))
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        block = text[start.end():end]
        if not re.search(r"clock\s*:\s*true", block):
            continue
        values = [float(number) for group in re.findall(r'values\s*\(\s*"([^"]*)"', block)
                  for number in group.split(",")]
        if not values:
            raise Unusable(f"{path}: clock pin {start.group(1)} has no internal power")
        if max(values) != min(values):
            raise Unusable(f"{path}: clock pin {start.group(1)} energy depends on slew: {values}")
        energies[start.group(1)] = values[0]
    if not energies:
        raise Unusable(f"{path}: no clock pins")
    progress(f"read {path}, " + ", ".join(f"{pin} {energy} pJ per edge" for pin, energy in energies.items()))
    return energies


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def text_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    lines = ["  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                       for index, (cell, width) in enumerate(zip(line, widths)))
             for line in [headers, ["-" * width for width in widths], *rows]]
    return "\n".join(line.rstrip() for line in lines) + "\n"


def rst_table(title, headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()

    body = [line(row) for row in rows]
    return "\n".join([f".. table:: {title}", "", rule, line(headers), rule, *body, rule, ""]) + "\n"


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Sign-off power by group and the enable duty of macro clocks")
    parser.add_argument("--report-dir", type=Path, required=True,
                        help="the design's folder of a sign-off run, such as build/signoff/gctx-fast")
    parser.add_argument("--limits", type=Path, required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--liberty-dir", type=Path, default=Path(flow_home, "platforms/asap7/lib/NLDM"),
                        help="folder of the macro Liberty files")
    parser.add_argument("--out", type=Path, help="reStructuredText file for the tables")
    arguments = parser.parse_args()

    # read every input, so that each unusable one is reported
    problems = []
    inputs = {}
    readers = [("report", read_report, arguments.report_dir / "report.json"),
               ("limits", read_limits, arguments.limits),
               ("instances", read_instances, arguments.report_dir / "power/instances.tsv"),
               ("activity", read_activity, arguments.report_dir / "activity/activity.tcl")]
    for key, reader, path in readers:
        try:
            inputs[key] = reader(path)
        except Unusable as problem:
            problems.append(str(problem))
    macros = {}
    if "instances" in inputs:
        for row in inputs["instances"]:
            if not STANDARD_CELL.search(row[1]):
                macros.setdefault(row[1], []).append(row)
        for master in sorted(macros):
            try:
                inputs[master] = read_clock_energies(arguments.liberty_dir / f"{master}.lib")
            except Unusable as problem:
                problems.append(str(problem))
    if "limits" in inputs:
        problems += [f"{master} has no macro_mw in {arguments.limits}" for master in macros
                     if master not in inputs["limits"]]
    if problems:
        return failed(problems)
    figures, macro_mw, activity = inputs["report"], inputs["limits"], inputs["activity"]

    # sum each group in mW
    # Clock tree synthesis names its buffers clkbuf_* and its dummy loads clkload*, and every ICG drives a
    # gated clock. These are the cells whose outputs all carry clocks, which is what report.json counts.
    sums = {name: [0.0, 0.0, 0.0] for name in ("macro", "clock", "sequential", "combinational")}
    for instance, cell, internal, switching, leakage in inputs["instances"]:
        if cell in macros:
            group = "macro"
        elif instance.startswith(("clkbuf", "clkload")) or cell.startswith("ICG"):
            group = "clock"
        elif SEQUENTIAL.match(cell):
            group = "sequential"
        else:
            group = "combinational"
        for index, value in enumerate((internal, switching, leakage)):
            sums[group][index] += value * 1e3
    specified = sum(macro_mw[master] * len(rows) for master, rows in macros.items())
    cell_leakage = sum(sums[group][2] for group in ("clock", "sequential", "combinational"))
    groups = [("macro clock pins", sums["macro"][0]),
              ("specified macro power", specified),
              ("macro leakage", sums["macro"][2]),
              ("macro switching", sums["macro"][1]),
              ("clock network cells", sums["clock"][0] + sums["clock"][1]),
              ("sequential cells", sums["sequential"][0] + sums["sequential"][1]),
              ("combinational cells", sums["combinational"][0] + sums["combinational"][1]),
              ("standard-cell leakage", cell_leakage)]
    total = sum(power for _, power in groups)
    group_rows = [[name, f"{power:.3f}", f"{100 * power / total:.1f}"] for name, power in groups]
    group_rows.append(["total", f"{total:.3f}", "100.0"])
    group_rows.append(["report.json power_mw", f"{figures['power_mw']:.3f}", ""])
    group_headers = ["Group", "Power (mW)", "Share (%)"]

    # compare with the figures of report.json, standard-cell groups with their leakage
    pairs = [("clock_power_mw", sum(sums["clock"])),
             ("sequential_power_mw", sum(sums["sequential"])),
             ("combinational_power_mw", sum(sums["combinational"])),
             ("macro_power_mw", sum(sums["macro"]) + specified),
             ("internal_power_mw", sum(sums[group][0] for group in sums)),
             ("switching_power_mw", sum(sums[group][1] for group in sums)),
             ("leakage_power_mw", sum(sums[group][2] for group in sums))]
    compare_rows = [[key, f"{figures[key]:.3f}", f"{power:.3f}", f"{round(power - figures[key], 3) + 0:+.3f}"]
                    for key, power in pairs]
    compare_headers = ["report.json figure", "Report (mW)", "Groups (mW)", "Difference (mW)"]

    # split each macro's clock power over its clock pins and scale it by the enable duty
    pin_rows = []
    now_total = gated_total = 0.0
    for master in sorted(macros):
        energies = inputs[master]
        if len(set(energies.values())) != 1:
            problems.append(f"{master}: clock pins {energies} differ in energy, so an equal split is wrong")
        for instance, _, internal, _, _ in sorted(macros[master], key=lambda row: natural(row[0])):
            for pin in energies:
                enable = ENABLES.get(pin)
                if enable is None:
                    problems.append(f"{master}: clock pin {pin} has no known enable")
                    continue
                if f"{instance}.{enable}" not in activity:
                    problems.append(f"{instance}.{enable}: no activity")
                    continue
                duty = activity[f"{instance}.{enable}"][1]
                now = internal * 1e3 / len(energies)
                now_total += now
                gated_total += now * duty
                pin_rows.append([f"{instance}.{pin}", enable, f"{100 * duty:.1f}", f"{now:.3f}", f"{now * duty:.3f}"])
    pin_rows.sort(key=lambda row: natural(row[0]))
    pin_rows.append([f"total, {len(pin_rows)} pins", "", "", f"{now_total:.3f}", f"{gated_total:.3f}"])
    pin_headers = ["Clock pin", "Enable", "Duty (%)", "Now (mW)", "Gated (mW)"]

    print()
    print(text_table(group_headers, group_rows))
    print(text_table(compare_headers, compare_rows))
    print(text_table(pin_headers, pin_rows))

    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        problems.append(f"the groups add up to {total:.3f} mW, report.json has power_mw {figures['power_mw']:.3f}")
    if problems:
        return failed(problems)
    progress(f"the groups add up to {total:.3f} mW, within {TOLERANCE_MW} mW of power_mw; "
             f"gating the {len(pin_rows) - 1} macro clock pins by enable saves {now_total - gated_total:.3f} mW")

    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text("\n".join([
            rst_table("Sign-off power by group", group_headers, group_rows),
            rst_table("Groups, with their leakage, against report.json", compare_headers, compare_rows),
            rst_table("Macro clock pins, gated by enable", pin_headers, pin_rows)]))
        progress(f"written to {arguments.out}")
    return 0


def failed(problems):
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"power groups: FAILED, {len(problems)} problem{'s' if len(problems) > 1 else ''}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
