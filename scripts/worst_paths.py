#!/usr/bin/env python3
"""Worst paths of a sign-off run"""

import argparse
import re
import sys
from pathlib import Path
from types import SimpleNamespace

MODES = ("func", "shift")
CHECKS = (("setup", "SS", "max"), ("hold", "FF", "min"))
COUNT = 5
MACRO_MASTER = re.compile(r"fakeram|fakeregfile")

# The reports give times in ns to four digits, so two report values can differ by 0.1 ps from rounding.
ROUNDING_PS = 0.15

ARRIVAL_LABEL = re.compile(r"clock \S+ \((rise|fall) edge\)|clock source latency"
                           r"|clock network delay \((propagated|ideal)\)|input external delay")


class Unreadable(Exception):
    pass


def named(lines, at, report, label):
    match = re.match(rf"{label}: (\S+)(?: \((.*)\))?$", lines[at])
    if not match:
        raise Unreadable(f"{report}:{at + 1}: expected '{label}:', found '{lines[at].strip()}'")
    name, description = match.groups()
    at += 1
    if description is None and at < len(lines):
        more = re.match(r"\s+\((.*)\)$", lines[at])
        if more:
            description = more.group(1)
            at += 1
    if description is None:
        raise Unreadable(f"{report}:{at}: {label.lower()} {name} has no description")
    return name, description, at


def columns_of(header):
    words = [(word.group(), word.end()) for word in re.finditer(r"\S+", header)]
    if not words or words[-1][0] != "Description" or {"Delay", "Time"} - {name for name, _ in words}:
        raise ValueError(f"unknown column header '{header.strip()}'")
    return words[:-1]


def split_row(text, columns):
    values = {}
    start = 0
    for name, end in columns:
        field = text[start:end].strip()
        if field:
            try:
                values[name] = float(field)
            except ValueError:
                raise ValueError(f"unreadable {name} '{field}'")
        start = end
    match = re.match(r" (?:([\^v]) |  )(\S.*)$", text[start:])
    if "Time" not in values or not match:
        raise ValueError("not a row of the path table")
    values["edge"], values["text"] = match.groups()
    values["text"] = values["text"].rstrip()
    pin = re.match(r"(\S+) \((\S+)\)$", values["text"])
    values["pin"], values["master"] = pin.groups() if pin else (None, None)
    return values


def read_path(lines, at, report, path_type):
    path = SimpleNamespace()
    path.start, start_description, at = named(lines, at, report, "Startpoint")
    path.end, end_description, at = named(lines, at, report, "Endpoint")
    group = re.match(r"Path Group: (.+)$", lines[at]) if at < len(lines) else None
    if group is None or lines[at + 1:at + 2] != [f"Path Type: {path_type}"]:
        raise Unreadable(f"{report}:{at + 1}: expected the path group and 'Path Type: {path_type}'")
    path.group = group.group(1)
    at += 2
    clock = re.search(r"clocked by (\S+)$", start_description)
    path.launch = clock.group(1) if clock else None
    clock = re.search(r"clocked by (\S+)$", end_description)
    path.capture = clock.group(1) if clock else None
    path.start_port = " port" in start_description
    path.end_port = " port" in end_description

    # read the column header and arrival rows
    while at < len(lines) and not lines[at].strip():
        at += 1
    try:
        columns = columns_of(lines[at])
    except (IndexError, ValueError) as error:
        raise Unreadable(f"{report}:{at + 1}: {error}")
    at += 1
    if at >= len(lines) or not re.fullmatch(r"-{20,}", lines[at].strip()):
        raise Unreadable(f"{report}:{at + 1}: expected a rule under the column header")
    at += 1
    path.rows = []
    while True:
        if at >= len(lines) or lines[at].startswith("Startpoint: "):
            raise Unreadable(f"{report}:{at + 1}: path to {path.end} ends before its data arrival time")
        try:
            row = split_row(lines[at], columns)
        except ValueError as error:
            raise Unreadable(f"{report}:{at + 1}: {error}: '{lines[at].strip()}'")
        row["line"] = at + 1
        at += 1
        if row["text"] == "data arrival time":
            path.arrival = row["Time"]
            break
        if row["pin"] is None and not ARRIVAL_LABEL.fullmatch(row["text"]):
            raise Unreadable(f"{report}:{row['line']}: unknown arrival row '{row['text']}'")
        path.rows.append(row)

    # read the required time up to the slack
    path.slack_ps = None
    while path.slack_ps is None:
        if at >= len(lines) or lines[at].startswith("Startpoint: "):
            raise Unreadable(f"{report}:{at + 1}: path to {path.end} has no slack line")
        text = lines[at].strip()
        if text and not re.fullmatch(r"-{20,}", text):
            try:
                row = split_row(lines[at], columns)
            except ValueError as error:
                raise Unreadable(f"{report}:{at + 1}: {error}: '{text}'")
            if re.fullmatch(r"slack \((MET|VIOLATED)\)", row["text"]):
                path.slack_ps = round(row["Time"] * 1000, 1)
        at += 1

    # find the endpoint and launch pins
    pins = [index for index, row in enumerate(path.rows) if row["pin"]]
    last = path.rows[pins[-1]] if pins else None
    if last is None or not (last["pin"] == path.end or last["pin"].startswith(path.end + "/")):
        raise Unreadable(f"{report}:{at}: the last pin before the data arrival time is not on {path.end}")
    path.end_pin = last["pin"]
    path.end_master = last["master"]
    path.end_index = pins[-1]
    starts = [index for index in pins if path.rows[index]["pin"] == path.start
              or path.rows[index]["pin"].startswith(path.start + "/")]
    if path.start_port:
        path.start_pin, path.start_master = path.start, None
        path.clock_pin_index = None
    elif not starts:
        raise Unreadable(f"{report}:{at}: start point {path.start} is not listed in its path")
    else:
        run = [starts[0]]
        while run[-1] + 1 in starts:
            run.append(run[-1] + 1)
        path.clock_pin_index = run[0]
        path.start_pin = path.rows[run[-1]]["pin"]
        path.start_master = path.rows[run[-1]]["master"]
    return path, at


def read_paths(report, path_type):
    lines = report.read_text().splitlines()
    paths = []
    at = 0
    while at < len(lines):
        text = lines[at].strip()
        if not text or text == "No paths found.":
            at += 1
            continue
        if not lines[at].startswith("Startpoint: "):
            raise Unreadable(f"{report}:{at + 1}: unexpected line outside a path: '{text}'")
        path, at = read_path(lines, at, report, path_type)
        paths.append(path)
    return paths


def read_slacks(facts, side):
    slacks = {}
    last = None
    with open(facts) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            last = fields[0]
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise Unreadable(f"{facts}:{number}: unreadable slack record")
            try:
                slack_ps = float(fields[4]) * 1000
            except ValueError:
                raise Unreadable(f"{facts}:{number}: unreadable slack '{fields[4]}'")
            if fields[1] == side:
                pin = fields[5]
                slacks[pin] = min(slack_ps, slacks.get(pin, slack_ps))
    if last != "end":
        raise Unreadable(f"{facts}: ends without its end record, so it is cut short")
    return slacks


def classify(path):
    if not path.start_port and path.start_master and MACRO_MASTER.match(path.start_master):
        kind = "macro output"
    elif path.start_port or path.end_port:
        kind = "port"
    elif path.launch and path.capture and path.launch != path.capture:
        return f"{path.launch} to {path.capture}"
    elif path.end_master and MACRO_MASTER.match(path.end_master):
        return "register to macro input"
    else:
        return "register to register"
    if path.launch and path.capture and path.launch != path.capture:
        kind += f", {path.launch} to {path.capture}"
    return kind


# Each stage is (delay in ps, kind, row). The reports list no input pins, so a cell's delay
# includes the wire into it, and a long wire shows only as a large load on its driver.
def stages(path):
    rows = path.rows

    def before(index):
        return rows[index - 1]["Time"] if index > 0 else 0.0

    if path.clock_pin_index is not None:
        begin = path.clock_pin_index
    else:
        labelled = [index for index, row in enumerate(rows) if row["text"] == "input external delay"
                    or row["pin"] == path.start]
        gaps = [index for index in range(path.end_index + 1)
                if rows[index]["Time"] - before(index) - rows[index].get("Delay", 0) > ROUNDING_PS / 1000]
        if labelled:
            begin = labelled[0] - 1
        elif gaps:
            begin = gaps[0] - 1
        else:
            raise Unreadable(f"cannot find where the data path of {path.end_pin} begins")
    found = []
    for index in range(begin + 1, path.end_index + 1):
        row = rows[index]
        delay = row.get("Delay", 0.0)
        gap = row["Time"] - before(index) - delay
        if gap * 1000 > ROUNDING_PS:
            kind = "input delay, not itemized" if path.start_port and not found else "not itemized"
            found.append((gap * 1000, kind, row))
        if row["text"] == "input external delay":
            kind = "input delay"
        elif index == begin + 1 and path.clock_pin_index is not None:
            macro = path.start_master and MACRO_MASTER.match(path.start_master)
            kind = "macro clock-to-output" if macro else "clock-to-output"
        elif index == path.end_index:
            kind = "wire"
        elif row["pin"] == path.start:
            kind = "input port"
        else:
            kind = "cell"
        found.append((delay * 1000, kind, row))
    return found, before(begin + 1)


LEADS = {"macro clock-to-output": "the macro clock-to-output", "clock-to-output": "the clock-to-output",
         "input delay": "the input delay", "input delay, not itemized": "the input delay, which the report does not "
         "itemize", "not itemized": "a delay that the report does not itemize", "wire": "a long wire into the endpoint",
         "input port": "the input port"}


def describe(delay, kind, row):
    if "not itemized" in kind:
        return f"{delay:.1f} ps {kind} ahead of ``{row['pin'] or row['text']}``"
    if kind == "input delay":
        return f"{delay:.1f} ps input delay"
    if kind == "wire":
        return f"{delay:.1f} ps of wire into ``{row['pin']}``"
    load = ""
    if "Fanout" in row and "Cap" in row:
        load = f", fanout {row['Fanout']:.0f}, {row['Cap']:.1f} fF"
    label = "" if kind == "cell" else f" {kind}"
    return f"{delay:.1f} ps{label} at ``{row['pin']}`` ({row['master']}{load})"


def limit_line(mode, path):
    found, launched = stages(path)
    data_ps = (path.arrival - launched) * 1000
    cells = [item for item in found if item[1] == "cell"]
    levels = f"{len(cells)} logic levels ({sum(item[0] for item in cells):.1f} ps)"
    largest = sorted(found, key=lambda item: -item[0])[:3]
    delay, kind, _ = largest[0]
    limit = levels
    if kind != "cell" and delay >= 0.25 * data_ps:
        limit = f"{LEADS[kind]} ({delay:.1f} ps), then {levels}"
    return (f"- {mode}: ``{path.start_pin}`` to ``{path.end_pin}``, a data path of {data_ps:.1f} ps limited by "
            f"{limit}. The largest stages are " + ", ".join(describe(*item) for item in largest) + ".")


def table(title, ranked):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "   :widths: 10 40 40 18", "",
             "   * - Slack (ps)", "     - Start point", "     - Endpoint", "     - Class"]
    for path in ranked:
        lines += [f"   * - {path.slack_ps:.1f}", f"     - ``{path.start_pin}``", f"     - ``{path.end_pin}``",
                  f"     - {classify(path)}"]
    return lines + [""]


def worst(run, mode, check, corner, side, problems):
    folder = run / "timing" / mode / corner
    report = folder / f"{check}.rpt"
    facts = folder / "sta.tsv"
    name = f"{mode}/{corner}/{check}.rpt"

    # keep one path per endpoint
    try:
        paths = read_paths(report, side)
    except OSError as error:
        problems.append(f"{report}: cannot be read ({error.strerror})")
        return None
    except Unreadable as error:
        problems.append(str(error))
        return None
    distinct = {}
    for path in paths:
        if path.end_pin not in distinct or path.slack_ps < distinct[path.end_pin].slack_ps:
            distinct[path.end_pin] = path
    groups = sorted({path.group for path in paths})
    print(f"worst paths: {name} holds {len(paths)} paths to {len(distinct)} endpoints in the groups "
          f"{', '.join(groups) or 'none'}", file=sys.stderr)
    if len(distinct) < COUNT:
        problems.append(f"{name} holds {len(distinct)} distinct endpoints in {len(paths)} paths, fewer than {COUNT}. "
                        f"The sta.tsv beside it has the slack of every endpoint, but no clocks or path detail")
        return None

    # rank against the slack of every endpoint
    # The report keeps only the worst few paths of each path group, so sta.tsv, which has every
    # endpoint, confirms that no worse endpoint was left out.
    try:
        slacks = read_slacks(facts, side)
    except OSError as error:
        problems.append(f"{facts}: cannot be read ({error.strerror})")
        return None
    except Unreadable as error:
        problems.append(str(error))
        return None
    for pin, path in distinct.items():
        if pin not in slacks:
            problems.append(f"{name}: endpoint {pin} has no {side} slack in {facts}")
            return None
        if abs(slacks[pin] - path.slack_ps) > ROUNDING_PS:
            problems.append(f"{name}: endpoint {pin} has {path.slack_ps:.1f} ps, sta.tsv {slacks[pin]:.1f} ps")
            return None
    ranked = sorted(distinct.values(), key=lambda path: (slacks[path.end_pin], path.end_pin))[:COUNT]
    expected = sorted(slacks, key=lambda pin: (slacks[pin], pin))[:COUNT]

    # An endpoint that ties with the last of the worst few may stand in the report in its place.
    cut = slacks[expected[-1]]
    missing = [pin for pin in expected if pin not in distinct and slacks[pin] < cut]
    listed = [pin for pin in distinct if slacks[pin] <= cut]
    if missing or len(listed) < len(expected):
        left_out = missing or [pin for pin in expected if pin not in distinct]
        worse = ", ".join(f"{pin} at {slacks[pin]:.1f} ps" for pin in left_out)
        problems.append(f"{name}: the sta.tsv beside it has {worse} among the {COUNT} worst, "
                        f"which the report does not list")
        return None
    print(f"worst paths: {name} agrees with sta.tsv on the {COUNT} worst of {len(slacks)} endpoints, "
          f"{ranked[0].slack_ps:.1f} to {ranked[-1].slack_ps:.1f} ps", file=sys.stderr)
    return ranked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="the design's folder of a sign-off run, such as build/signoff/gctx")
    parser.add_argument("--out", type=Path, help="file for the tables")
    args = parser.parse_args()

    problems = []
    output = [f".. Generated by scripts/worst_paths.py from the timing reports of {args.run}.", ""]
    limits = []
    for mode in MODES:
        for check, corner, side in CHECKS:
            ranked = worst(args.run, mode, check, corner, side, problems)
            if ranked is None:
                continue
            output += table(f"{mode}, {check} at {corner}", ranked)
            if check == "setup":
                try:
                    limits.append(limit_line(mode, ranked[0]))
                except Unreadable as error:
                    problems.append(f"{mode}/{corner}/{check}.rpt: {error}")

    # Remove the tables of an earlier run, so that a failed run leaves none behind.
    if problems:
        if args.out:
            args.out.unlink(missing_ok=True)
        for problem in problems:
            print(f"FAIL {problem}", file=sys.stderr)
        print(f"worst paths: FAILED, {len(problems)} of {len(MODES) * len(CHECKS)} reports unusable", file=sys.stderr)
        return 1

    output += ["Worst setup path of each mode at SS:", ""] + limits
    text = "\n".join(output) + "\n"
    print(text, end="")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
        print(f"worst paths: written to {args.out}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
