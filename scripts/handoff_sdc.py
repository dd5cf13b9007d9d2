#!/usr/bin/env python3
"""Garcinia-CTX hand-off constraints"""

import argparse
import re
import sys

# commands that the hand-off file may hold, and the object queries inside them
COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_clock_sense", "set_sense",
    "set_input_delay", "set_output_delay", "set_driving_cell", "set_input_transition", "set_load",
    "set_case_analysis", "set_timing_derate", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_disable_timing", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_clock_gating_check", "set_ideal_network", "set_units", "group_path",
}
QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
           "all_inputs", "all_outputs", "all_clocks", "list"}

# Exceptions need their reason beside them, and the timer writes no comments, so the comment
# above each one in the mode's constraints is carried over.
EXCEPTIONS = ("create_generated_clock", "set_case_analysis", "set_max_delay", "set_min_delay", "set_false_path",
              "set_multicycle_path", "set_disable_timing", "set_clock_groups", "set_timing_derate")


def logical_lines(text):
    """Return the commands of a Tcl file, each as (text as written, text on one line)."""
    commands = []
    pending = []
    for line in text.splitlines():
        pending.append(line)
        if line.endswith("\\"):
            continue
        written = "\n".join(pending)
        joined = " ".join(part.rstrip("\\").strip() for part in pending)
        commands.append((written, joined))
        pending = []
    if pending:
        raise ValueError("the file ends inside a continued line")
    return commands


def exception_key(command):
    """Group exceptions by command, and derates by whether they name objects."""
    word = command.split()[0]
    if word == "set_timing_derate":
        return word, "[" in command or "$" in command
    return word, False


def source_reasons(text):
    """Return the comment block above each kind of exception in the mode's constraints."""
    reasons = {}
    block = []
    for _, command in logical_lines(text):
        if command.startswith("#"):
            block.append(command)
            continue
        if not command:
            block = []
            continue
        word = command.split()[0]
        if word in EXCEPTIONS:
            key = exception_key(command)
            kept = reasons.setdefault(key, [])
            if block and block not in kept:
                kept.append(block)
            block = []
        elif word != "set":
            block = []
    return reasons


def clock_names(commands, word):
    names = set()
    for command in commands:
        if command.split()[0] == word:
            match = re.search(r"-name\s+(\S+)", command)
            names.add(match.group(1) if match else "?")
    return names


def plain_problems(command):
    """Return what keeps one command from being plain SDC."""
    problems = []
    word = command.split()[0]
    if word not in COMMANDS:
        problems.append(f"command {word} is not plain SDC")
    if "{*}" in command:
        problems.append("argument expansion {*}")
    # Names may hold $ and brackets inside braces, so the braced parts are left out.
    bare = command
    while re.search(r"\{[^{}]*\}", bare):
        bare = re.sub(r"\{[^{}]*\}", "", bare)
    if "$" in bare:
        problems.append("a variable")
    for query in re.findall(r"\[\s*(\S+)", bare):
        if query not in QUERIES:
            problems.append(f"the command [{query} ...]")
    return problems


def delay_key(command):
    """Return what one port delay applies to, without its value."""
    return re.sub(r"^(set_(input|output)_delay)\s+[-0-9.]+", r"\1", command)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True, help="mode name, such as func")
    parser.add_argument("--source", required=True, help="the mode's constraints in constraints/")
    parser.add_argument("--written", required=True, help="the constraints as the timer wrote them")
    parser.add_argument("--out", required=True, help="hand-off constraints to write")
    args = parser.parse_args()

    print(f"handoff sdc: {args.mode} from {args.written}")
    try:
        with open(args.source) as handle:
            source_text = handle.read()
        with open(args.written) as handle:
            written = logical_lines(handle.read())
    except (OSError, ValueError) as error:
        print(f"handoff sdc: FAIL, cannot read the constraints: {error}")
        return 1

    source_commands = [command for _, command in logical_lines(source_text)
                       if command and not command.startswith("#")]
    reasons = source_reasons(source_text)
    failures = []

    # keep the commands, one copy of each
    # With both corners loaded, the timer writes each macro derate once for each corner's library.
    commands = []
    seen = set()
    duplicates = 0
    for text, command in written:
        if not command or command.startswith("#"):
            continue
        if command in seen:
            duplicates += 1
            continue
        seen.add(command)
        commands.append((text, command))

    # The timer names the driving cell's library at the first corner loaded, which a session at
    # the other corner lacks, so the library is left to the session, as in the mode's constraints.
    commands = [(re.sub(r" -library \S+", "", text), re.sub(r" -library \S+", "", command))
                if command.startswith("set_driving_cell") else (text, command) for text, command in commands]

    # check that the file is plain
    for _, command in commands:
        for problem in plain_problems(command):
            failures.append(f"{problem}: {command[:120]}")

    # check that no port delay is given twice with different values
    delays = {}
    for _, command in commands:
        if command.startswith(("set_input_delay", "set_output_delay")):
            key = delay_key(command)
            if key in delays:
                failures.append(f"two values for one port delay: {command[:120]}")
            delays[key] = command

    # check that every clock and every kind of exception came through
    for word in ("create_clock", "create_generated_clock"):
        lost = clock_names(source_commands, word) - clock_names([command for _, command in commands], word)
        if lost:
            failures.append(f"{word} {' '.join(sorted(lost))} is missing from the written file")
    written_keys = {exception_key(command) for _, command in commands if command.split()[0] in EXCEPTIONS}
    for key in {exception_key(command) for command in source_commands if command.split()[0] in EXCEPTIONS}:
        if key not in written_keys and key[0] != "create_generated_clock":
            failures.append(f"{key[0]}{' on objects' if key[1] else ''} is missing from the written file")

    # write the file, with the reasons above the first command of each kind of exception
    lines = [f"# Garcinia-CTX hand-off constraints, mode {args.mode}",
             f"# Written by flow/handoff_sdc.tcl and scripts/handoff_sdc.py from {args.source} on the routed",
             "# layout. The timer writes no comments, so the comments above the exceptions are those of",
             "# the mode's constraints.",
             ""]
    carried = []
    for text, command in commands:
        key = exception_key(command)
        if command.split()[0] in EXCEPTIONS and key in reasons:
            for block in reasons.pop(key):
                lines.extend(block)
            carried.append(key[0])
        lines.append(text)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"handoff sdc: {args.mode}: {len(commands)} commands, {duplicates} repeated ones left out, "
          f"reasons carried for {', '.join(sorted(set(carried))) or 'nothing'}")
    if failures:
        print(f"handoff sdc: FAIL, {len(failures)} problems in {args.out}")
        return 1
    print(f"handoff sdc: {args.out} is plain SDC")
    return 0


if __name__ == "__main__":
    sys.exit(main())
