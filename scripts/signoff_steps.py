#!/usr/bin/env python3
# ============================================================================
# signoff_steps.py
# Verdict of `make signoff` from its step results and the listed misses
# ============================================================================
"""Verdict of `make signoff` from its step results and the listed misses.

    signoff_steps.py --misses LIST --steps DIR --results FILE.. [--verdict LOG..]

Each results file (relative to DIR) holds one line for each step, as
scripts/run_steps.sh writes it: "TARGET passed|FAILED SECONDS s". LIST
(flow/listed_misses.txt) names the steps that fail on limits the design
does not meet, each with its figures. The verdict passes only if

* every results file is there and every line of it parses;
* every failed step is a listed miss;
* every listed miss ran once and failed, and each of its figures is read
  from its log on as many lines as listed, none worse than listed;
* every sign-off log given with --verdict holds a line "SIGNOFF PASS".

A figure better than listed is reported, and the verdict still passes.
"""

import argparse
import os
import re
import sys

RESULT_LINE = re.compile(r"^(\S+) (passed|FAILED) ([0-9]+) s$")
FIELDS = ("step", "figure", "pattern", "lines", "listed", "limit")


class StepsError(Exception):
    """An input that cannot be read as the check needs it."""


def read_misses(path):
    """Rows of the miss list, in file order."""
    rows = []
    try:
        with open(path, encoding="utf-8") as file:
            text = file.read().splitlines()
    except OSError as error:
        raise StepsError(f"miss list {path}: {error.strerror}") from error
    for number, line in enumerate(text, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        parts = [part.strip() for part in line.split(" | ")]
        if len(parts) != len(FIELDS) or not all(parts):
            raise StepsError(f"{path}:{number}: {len(FIELDS)} fields separated by ' | ' expected")
        row = dict(zip(FIELDS, parts))
        if "/" not in row["step"]:
            raise StepsError(f"{path}:{number}: step '{row['step']}' names no log folder")
        try:
            row["regex"] = re.compile(row["pattern"])
        except re.error as error:
            raise StepsError(f"{path}:{number}: pattern: {error}") from error
        if row["regex"].groups != 1:
            raise StepsError(f"{path}:{number}: the pattern must hold one group")
        try:
            row["lines"] = int(row["lines"])
            row["listed"] = float(row["listed"].replace(",", ""))
        except ValueError as error:
            raise StepsError(f"{path}:{number}: lines or listed figure is not a number") from error
        if row["lines"] < 1:
            raise StepsError(f"{path}:{number}: at least one line must match")
        row["where"] = f"{path}:{number}"
        rows.append(row)
    if not rows:
        raise StepsError(f"miss list {path} holds no row")
    return rows


def folder_of(results):
    """Log folder name of a results file: 'steps' for DIR/results."""
    folder = os.path.dirname(results)
    return folder if folder else "steps"


def read_results(steps_dir, results_files):
    """Step name (FOLDER/TARGET) to (result, log path)."""
    steps = {}
    for results in results_files:
        path = os.path.join(steps_dir, results)
        try:
            with open(path, encoding="utf-8") as file:
                lines = file.read().splitlines()
        except OSError as error:
            raise StepsError(f"results {path}: {error.strerror}") from error
        if not lines:
            raise StepsError(f"results {path} is empty")
        for number, line in enumerate(lines, 1):
            match = RESULT_LINE.match(line)
            if not match:
                raise StepsError(f"{path}:{number}: unparsed line '{line}'")
            name = f"{folder_of(results)}/{match.group(1)}"
            if name in steps:
                raise StepsError(f"{path}:{number}: step {name} listed twice")
            log = os.path.join(os.path.dirname(path), f"{match.group(1)}.log")
            steps[name] = (match.group(2), log)
    return steps


def number(text):
    return float(text.replace(",", ""))


def show(value):
    return f"{value:,.3f}".rstrip("0").rstrip(".")


def check(args):
    misses = read_misses(args.misses)
    steps = read_results(args.steps, args.results)
    problems = []
    notes = []

    listed = {}
    for row in misses:
        listed.setdefault(row["step"], []).append(row)

    failed = [name for name, (result, _) in steps.items() if result == "FAILED"]
    for name in failed:
        if name not in listed:
            problems.append(f"{name} FAILED and is not a listed miss")

    print("== listed misses")
    for name, rows in listed.items():
        if name not in steps:
            problems.append(f"listed miss {name} did not run")
            continue
        result, log = steps[name]
        if result == "passed":
            problems.append(f"listed miss {name} passed: take it off the list and state it met")
            continue
        try:
            with open(log, encoding="utf-8", errors="replace") as file:
                log_lines = file.read().splitlines()
        except OSError as error:
            problems.append(f"listed miss {name}: log {log}: {error.strerror}")
            continue
        for row in rows:
            values = []
            for line in log_lines:
                match = row["regex"].search(line)
                if match:
                    try:
                        values.append(number(match.group(1)))
                    except ValueError:
                        problems.append(f"{name}: {row['figure']}: '{match.group(1)}' is not a number")
            if len(values) != row["lines"]:
                problems.append(f"{name}: {row['figure']}: {len(values)} lines of {log} match, "
                                f"{row['lines']} expected ({row['where']})")
                continue
            worst = max(values)
            text = (f"{name}: {row['figure']} {show(worst)} (listed {show(row['listed'])}; "
                    f"limit {row['limit']})")
            if worst > row["listed"]:
                problems.append(f"{text}: worse than listed")
                continue
            print(f"MISS  {text}")
            if worst < row["listed"]:
                notes.append(f"{name}: {row['figure']} {show(worst)} is better than the listed "
                             f"{show(row['listed'])}")

    for log in args.verdict:
        try:
            with open(log, encoding="utf-8", errors="replace") as file:
                verdicts = [line for line in file.read().splitlines() if line.startswith("SIGNOFF ")]
        except OSError as error:
            problems.append(f"sign-off log {log}: {error.strerror}")
            continue
        if not any(line.startswith("SIGNOFF PASS") for line in verdicts):
            problems.append(f"sign-off log {log} holds no SIGNOFF PASS")

    passed = sum(1 for result, _ in steps.values() if result == "passed")
    print(f"== steps: {len(steps)}, {passed} passed, {len(failed)} failed, "
          f"{len(listed)} listed misses")
    for note in notes:
        print(f"note: {note}")
    for problem in problems:
        print(f"ERROR: {problem}")
    if problems:
        print(f"SIGN-OFF STEPS FAILED: {len(problems)} problems")
        return 1
    print("SIGN-OFF STEPS PASSED: every failed step is a listed miss, within its listed figures")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--misses", required=True, help="miss list (flow/listed_misses.txt)")
    parser.add_argument("--steps", required=True, help="folder of the step logs")
    parser.add_argument("--results", nargs="+", required=True, help="results files, relative to --steps")
    parser.add_argument("--verdict", nargs="*", default=[], help="sign-off logs that must hold SIGNOFF PASS")
    args = parser.parse_args()
    try:
        return check(args)
    except StepsError as error:
        print(f"ERROR: {error}")
        print("SIGN-OFF STEPS FAILED: input not read")
        return 1


if __name__ == "__main__":
    sys.exit(main())
