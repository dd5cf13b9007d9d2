#!/usr/bin/env python3
"""Garcinia-CTX timing view check"""

import argparse
import re
import sys


def groups(text, keyword):
    """Return (argument, body) of every Liberty group of this keyword, at any depth."""
    found = []
    for match in re.finditer(r"\b" + keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text):
        depth = 1
        for brace in re.finditer(r"[{}]", text[match.end():]):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                found.append((match.group(1), text[match.end():match.end() + brace.start()]))
                break
        else:
            raise ValueError(f"{keyword}({match.group(1)}) is not closed")
    return found


def read_view(path):
    """Return the nominal voltage and the fastest clock-to-output delay of every output arc."""
    with open(path) as handle:
        text = handle.read()
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    if not voltage:
        raise ValueError("no nom_voltage")
    arcs = {}
    for pin, body in groups(text, "pin"):
        if not re.search(r"direction\s*:\s*output", body):
            continue
        for _, timing in groups(body, "timing"):
            if "rising_edge" not in timing and "falling_edge" not in timing:
                continue
            clock = re.search(r'related_pin\s*:\s*"([^"]+)"', timing).group(1)
            # The model gives early arcs in the groups with an sdf_cond and late ones without.
            kind = "early" if "sdf_cond" in timing else "late"
            for edge in ("cell_rise", "cell_fall"):
                for _, table in groups(timing, edge):
                    values = [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?",
                                                                    " ".join(re.findall(r'"([^"]*)"', table)))]
                    arcs[pin, clock, kind, edge] = min(values)
    return float(voltage.group(1)), arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="timing view of the slow corner")
    parser.add_argument("--fast", required=True, help="timing view of the fast corner")
    args = parser.parse_args()

    print(f"views check: {args.slow} against {args.fast}")
    try:
        slow_voltage, slow = read_view(args.slow)
        fast_voltage, fast = read_view(args.fast)
    except (OSError, ValueError, AttributeError) as error:
        print(f"views check: FAIL, cannot read the views: {error}")
        return 1

    failures = []
    print(f"views check: nominal supply {slow_voltage} V slow, {fast_voltage} V fast")
    if slow_voltage >= fast_voltage:
        failures.append("the fast view is not written at a higher supply than the slow one")
    if not slow:
        failures.append("the slow view has no clock-to-output arc")
    missing = sorted(set(slow) ^ set(fast))
    if missing:
        failures.append(f"{len(missing)} arcs are in one view only, such as {' '.join(missing[0][:2])}")

    # Each clock-to-output arc of the fast view must be shorter than the same arc of the slow one,
    # since a session with both corners loaded gives the fast view the slow figures.
    shared = sorted(set(slow) & set(fast))
    slower = [arc for arc in shared if fast[arc] >= slow[arc]]
    for arc in slower[:5]:
        failures.append(f"{' '.join(arc)}: {fast[arc]:.1f} ps fast, not below {slow[arc]:.1f} ps slow")
    if len(slower) > 5:
        failures.append(f"and {len(slower) - 5} more arcs that are no faster at the fast corner")
    if shared:
        ratios = [fast[arc] / slow[arc] for arc in shared if slow[arc] > 0]
        longest = max(shared, key=lambda arc: slow[arc])
        print(f"views check: {len(shared)} clock-to-output arcs, fast over slow {min(ratios):.2f} to {max(ratios):.2f}")
        print(f"views check: longest, {' '.join(longest)}: {slow[longest]:.1f} ps slow, {fast[longest]:.1f} ps fast")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"views check: FAIL, {len(failures)} problems")
        return 1
    print("views check: the fast view has the fast corner's clock-to-output figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
