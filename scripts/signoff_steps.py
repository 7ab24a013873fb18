#!/usr/bin/env python3
# ============================================================================
# signoff_steps.py
# Verdict of `make signoff` from its step results and the pending list
# ============================================================================
"""Verdict of `make signoff` from its step results and the pending list.

    signoff_steps.py --pending FILE --steps DIR --results FILE.. --verdict LOG..

Each results file (relative to DIR) holds one line for each step, as
scripts/run_steps.sh writes it: "TARGET passed|FAILED SECONDS s". FILE
(signoff/pending) holds the sign-off command's rows, under keys
NAME:CHECK, which this check leaves to the command, and the project's
own rows, under keys without a colon:

    STEP  FIGURE=VALUE [FIGURE=VALUE..] | LIMIT

STEP is a step of one of the results files (a target of `make signoff`)
that fails on a limit the design misses, each FIGURE one of FIGURES
below, and LIMIT the limit missed with the document that sets it. The
check fails unless

* every results file is there and every line of it parses;
* every project row parses, names a step of exactly one results file,
  and names each of its figures once;
* every failed step has a project row;
* every step with a project row failed, and each of its figures is read
  from its log on as many lines as FIGURES gives, none worse than listed;
* every sign-off log given with --verdict (one for each level) holds a
  line "SIGNOFF PASS".

A figure better than listed is reported. When the check passes, its last
line says whether the design is signed off: "SIGN-OFF STEPS OPEN" while a
project row stands (the run is open and the design is not signed off,
exit 0), "SIGN-OFF STEPS PASSED" when no step failed and no project row
stands.
"""

import argparse
import os
import re
import sys

RESULT_LINE = re.compile(r"^(\S+) (passed|FAILED) ([0-9]+) s$")
ROW = re.compile(r"^(\S+)\s+(.*?)\s+\|\s+(\S.*)$")
FIGURE = re.compile(r"^([a-z_]+)=([0-9][0-9,]*(?:\.[0-9]+)?)$")

# How each figure of a project row is read from its step's log: the
# pattern's one group is the number (commas allowed), and the log must
# match it on exactly as many lines as given; the worst of them counts.
FIGURES = {
    # The glitch checks print one line for each corner: slow, typical, fast.
    "glitch_nets": ("nets over the bound, worst corner",
                    r"^GLITCH CHECK FAILED: ([0-9,]+) nets over the limit", 3),
    "glitch_worst_vdd": ("worst bound in VDD, worst corner",
                         r"^GLITCH CHECK FAILED: [0-9,]+ nets over the limit, worst \S+ ([0-9.]+) of VDD$", 3),
    # The partition's hold ECO has three rounds, each with an incremental
    # global route.
    "eco_tracks_over": ("tracks over capacity, worst hold ECO round",
                        r": ([0-9]+) tracks over on [0-9]+ gcell edges$", 3),
    "depth_chain_ends": ("chain ends above four levels",
                         r"^BUFFER DEPTH FAILED: ([0-9,]+) chain ends from", 1),
    "depth_levels": ("levels of the deepest chain",
                     r"^BUFFER DEPTH FAILED: .* deepest ([0-9]+) on", 1),
}


class StepsError(Exception):
    """An input that cannot be read as the check needs it."""


def number(text):
    return float(text.replace(",", ""))


def show(value):
    return f"{value:,.3f}".rstrip("0").rstrip(".")


def read_pending(path):
    """The project's rows of the pending list, in file order."""
    rows = []
    try:
        with open(path, encoding="utf-8") as file:
            text = file.read().splitlines()
    except OSError as error:
        raise StepsError(f"pending list {path}: {error.strerror}") from error
    keys = set()
    for number_, line in enumerate(text, 1):
        where = f"{path}:{number_}"
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key = line.split()[0]
        if ":" in key:
            continue
        match = ROW.match(line)
        if not match:
            raise StepsError(f"{where}: unparsed row: 'STEP FIGURE=VALUE.. | LIMIT' expected")
        step, figures_text, limit = match.groups()
        if step in keys:
            raise StepsError(f"{where}: {step} has a second row")
        keys.add(step)
        figures = []
        for token in figures_text.split():
            figure = FIGURE.match(token)
            if not figure:
                raise StepsError(f"{where}: '{token}' is not FIGURE=VALUE")
            name = figure.group(1)
            if name not in FIGURES:
                raise StepsError(f"{where}: figure '{name}' is not one this check reads "
                                 f"({', '.join(sorted(FIGURES))})")
            if name in (listed[0] for listed in figures):
                raise StepsError(f"{where}: figure '{name}' given twice")
            figures.append((name, number(figure.group(2))))
        if not figures:
            raise StepsError(f"{where}: {step} gives no figure")
        rows.append({"step": step, "figures": figures, "limit": limit, "where": where})
    return rows


def folder_of(results):
    """Log folder name of a results file: 'steps' for DIR/results."""
    folder = os.path.dirname(results)
    return folder if folder else "steps"


def read_results(steps_dir, results_files):
    """Step name (FOLDER/TARGET) to (target, result, log path)."""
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
        for number_, line in enumerate(lines, 1):
            match = RESULT_LINE.match(line)
            if not match:
                raise StepsError(f"{path}:{number_}: unparsed line '{line}'")
            name = f"{folder_of(results)}/{match.group(1)}"
            if name in steps:
                raise StepsError(f"{path}:{number_}: step {name} listed twice")
            log = os.path.join(os.path.dirname(path), f"{match.group(1)}.log")
            steps[name] = (match.group(1), match.group(2), log)
    return steps


def read_figure(log_lines, name, log):
    """The worst value of figure NAME in a log, or an error text."""
    _, pattern, lines = FIGURES[name]
    regex = re.compile(pattern)
    values = []
    for line in log_lines:
        match = regex.search(line)
        if match:
            try:
                values.append(number(match.group(1)))
            except ValueError:
                return None, f"'{match.group(1)}' is not a number"
    if len(values) != lines:
        return None, f"{len(values)} lines of {log} match, {lines} expected"
    return max(values), None


def check(args):
    rows = read_pending(args.pending)
    steps = read_results(args.steps, args.results)
    problems = []
    notes = []

    listed = {}
    for row in rows:
        names = [name for name, (target, _, _) in steps.items() if target == row["step"]]
        if len(names) > 1:
            raise StepsError(f"{row['where']}: step {row['step']} is in more than one results file: "
                             f"{', '.join(names)}")
        if not names:
            problems.append(f"pending row {row['step']}: the step did not run ({row['where']})")
            continue
        listed[names[0]] = row

    failed = [name for name, (_, result, _) in steps.items() if result == "FAILED"]
    for name in failed:
        if name not in listed:
            problems.append(f"{name} FAILED and has no row in {args.pending}")

    print(f"== misses of {args.pending}")
    for name, row in listed.items():
        _, result, log = steps[name]
        if result == "passed":
            problems.append(f"pending row {row['step']}: {name} passed: remove the row and state the limit met")
            continue
        try:
            with open(log, encoding="utf-8", errors="replace") as file:
                log_lines = file.read().splitlines()
        except OSError as error:
            problems.append(f"pending row {row['step']}: log {log}: {error.strerror}")
            continue
        for figure, listed_value in row["figures"]:
            what = FIGURES[figure][0]
            worst, error = read_figure(log_lines, figure, log)
            if error:
                problems.append(f"{name}: {figure} ({what}): {error} ({row['where']})")
                continue
            text = (f"{name}: {figure} ({what}) {show(worst)}, listed {show(listed_value)}; "
                    f"limit {row['limit']}")
            if worst > listed_value:
                problems.append(f"{text}: worse than listed")
                continue
            print(f"MISS  {text}")
            if worst < listed_value:
                notes.append(f"{name}: {figure} {show(worst)} is better than the listed "
                             f"{show(listed_value)}")

    for log in args.verdict:
        try:
            with open(log, encoding="utf-8", errors="replace") as file:
                verdicts = [line for line in file.read().splitlines() if line.startswith("SIGNOFF ")]
        except OSError as error:
            problems.append(f"sign-off log {log}: {error.strerror}")
            continue
        if not any(line.startswith("SIGNOFF PASS") for line in verdicts):
            problems.append(f"sign-off log {log} holds no SIGNOFF PASS")

    passed = sum(1 for _, result, _ in steps.values() if result == "passed")
    print(f"== steps: {len(steps)}, {passed} passed, {len(failed)} failed; "
          f"{len(rows)} project rows in {args.pending}")
    for note in notes:
        print(f"note: {note}")
    for problem in problems:
        print(f"ERROR: {problem}")
    if problems:
        print(f"SIGN-OFF STEPS FAILED: {len(problems)} problems")
        return 1
    levels = f"SIGNOFF PASS in each of the {len(args.verdict)} levels' sign-off logs"
    if rows:
        print(f"SIGN-OFF STEPS OPEN (not signed off): {levels}; {len(rows)} own checks miss their "
              f"limits, each within the figures of its row in {args.pending}")
        return 0
    print(f"SIGN-OFF STEPS PASSED (signed off): {levels}; every step passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pending", required=True, help="pending list (signoff/pending)")
    parser.add_argument("--steps", required=True, help="folder of the step logs")
    parser.add_argument("--results", nargs="+", required=True, help="results files, relative to --steps")
    parser.add_argument("--verdict", nargs="+", required=True,
                        help="sign-off logs, one for each level, that must hold SIGNOFF PASS")
    args = parser.parse_args()
    try:
        return check(args)
    except StepsError as error:
        print(f"ERROR: {error}")
        print("SIGN-OFF STEPS FAILED: input not read")
        return 1


if __name__ == "__main__":
    sys.exit(main())
