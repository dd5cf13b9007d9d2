#!/usr/bin/env python3
# Testbench run driver

import argparse
import shlex
import subprocess
import sys
import time
from pathlib import Path


def read_runs(path):
    runs = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            runs.append(line)
    return runs


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def verdict(output, code):
    # A simulator may print its own report after the bench's closing line.
    closing = [line.strip() for line in output.splitlines() if line.startswith("BENCH ")]
    if code != 0:
        return False, f"exit code {code}"
    if "BENCH FAIL" in closing:
        return False, "BENCH FAIL"
    if not closing or closing[-1] != "BENCH PASS":
        return False, "no closing BENCH PASS"
    return True, "BENCH PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--period-ns", default="0.943")
    parser.add_argument("--timeout", type=float, default=300)
    parser.add_argument("--label", default="bench")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    if not command:
        sys.exit("run_bench: no simulator command given")

    runs = read_runs(options.runs)
    logs = Path(options.logs)
    logs.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    total_seconds = 0.0
    for number, plusargs in enumerate(runs, 1):
        name = run_name(plusargs)
        arguments = command + shlex.split(plusargs) + [f"+period_ns={options.period_ns}"]
        start = time.monotonic()
        try:
            result = subprocess.run(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=options.timeout)
            output, code = result.stdout, result.returncode
        except subprocess.TimeoutExpired as expired:
            output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
                else (expired.stdout or "")
            code = -1
        seconds = time.monotonic() - start
        total_seconds += seconds
        (logs / f"{name}.log").write_text(output)
        ok, reason = verdict(output, code)
        figures = [line for line in output.splitlines() if line.startswith("FIGURE ")]
        passed += ok
        failed += not ok
        status = "pass" if ok else f"FAIL ({reason})"
        print(f"[{number}/{len(runs)}] {options.label} {name}: {status}, {seconds:.2f} s", flush=True)
        for line in figures:
            print(f"    {line}", flush=True)
        if not ok:
            for line in [line for line in output.splitlines() if line.startswith("FAIL")][:5]:
                print(f"    {line}", flush=True)
    print(f"{options.label}: {total_seconds:.1f} s in all runs")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not runs else 0)


if __name__ == "__main__":
    main()
