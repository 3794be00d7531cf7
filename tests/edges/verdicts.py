#!/usr/bin/env python3
"""Verdicts of the edges testbench's runs, and their comparison with the expected failures."""

import argparse
import sys
import time
from pathlib import Path

TIMEOUT_STATUS = 124


def judge(log, period, status):
    """PASS, or FAIL with the reason: the first ERROR line's check and detail, or what ended the run."""
    path = Path(log)
    if not path.is_file():
        return "FAIL", "no log"
    # Verilator closes a run with report lines of its own that start with "- "
    lines = [line for line in path.read_text(errors="replace").splitlines() if not line.startswith("- ")]
    errors = [line for line in lines if line.startswith("ERROR ")]
    if errors:
        text = errors[0].split(": ", 1)
        return "FAIL", text[1] if len(text) == 2 else errors[0]
    if status == TIMEOUT_STATUS:
        return "FAIL", "time-out"
    if status != 0:
        return "FAIL", f"exit {status}" + (f", last line: {lines[-1]}" if lines else "")
    if f"clk period {float(period):.3f} ns" not in "\n".join(lines):
        return "FAIL", f"the run did not report a clk period of {period} ns"
    if any("BENCH FAIL" in line for line in lines) or not lines or lines[-1] != "BENCH PASS":
        return "FAIL", f"last line: {lines[-1] if lines else '(none)'}"
    return "PASS", ""


def read_expected(path, name):
    """The runs that must fail for one wrong RTL, with the check that must fail first in each."""
    named = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        patch, rest = line.split(None, 1)
        if patch.removesuffix(".patch") != name:
            continue
        run, check = rest.strip().split(", ", 1)
        named[run] = check
    return named


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("judge")
    one.add_argument("verdicts")
    one.add_argument("simulator")
    one.add_argument("period")
    one.add_argument("run")
    one.add_argument("log")
    one.add_argument("status", type=int)
    one.add_argument("start_ns", type=int)
    all_runs = commands.add_parser("expect")
    all_runs.add_argument("name")
    all_runs.add_argument("verdicts")
    all_runs.add_argument("runs", type=int, help="how many runs the verdict file must hold")
    all_runs.add_argument("expected", nargs="?")
    options = parser.parse_args()

    if options.command == "judge":
        seconds = (time.time_ns() - options.start_ns) / 1e9
        verdict, reason = judge(options.log, options.period, options.status)
        fields = [options.simulator, options.period, options.run, verdict, f"{seconds:.2f}", reason]
        with open(options.verdicts, "a") as out:
            out.write("\t".join(fields) + "\n")
        print(f"{' '.join(fields[:5])} s {reason}".rstrip())
        return 0

    named = read_expected(options.expected, options.name) if options.expected else {}
    path = Path(options.verdicts)
    rows = [line.split("\t") for line in path.read_text().splitlines()] if path.is_file() else []
    bad = []
    if len(rows) != options.runs:
        bad.append(f"{len(rows)} verdicts, expected {options.runs}")
    for simulator, period, run, verdict, seconds, reason in rows:
        where = f"{simulator} at {period} ns, {run}"
        if run in named:
            if verdict != "FAIL" or not reason.startswith(named[run] + ":"):
                bad.append(f"{where}: {verdict} {reason}".rstrip() + f", expected to fail first on: {named[run]}")
        elif verdict != "PASS":
            bad.append(f"{where}: {verdict} {reason}".rstrip() + ", expected to pass")
    missing = sorted(set(named) - {row[2] for row in rows})
    bad.extend(f"no verdict of the run {run}" for run in missing)
    for line in bad:
        print(f"{options.name}: {line}")
    print(f"{options.name}: {'as expected' if not bad else 'NOT as expected'}, {len(rows)} runs")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
