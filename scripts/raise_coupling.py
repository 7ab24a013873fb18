#!/usr/bin/env python3
# ============================================================================
# raise_coupling.py
# SPEF copy with one coupling raised on a worst path
# ============================================================================
"""Raise the first coupling capacitance of the last coupled net of a timing
report's detailed path, for a check that must then fail."""

import argparse
import re
import sys


def fail(message):
    print(f"raise_coupling: {message}")
    sys.exit(1)


def path_nets(report):
    """Nets of the detailed path in the report, in path order."""
    nets = []
    for line in open(report):
        match = re.match(r"\s+(\S+) \(net\)\s*$", line)
        if match:
            nets.append(match.group(1))
    if not nets:
        fail(f"{report} has no detailed path")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--value", type=float, required=True, help="new capacitance in pF")
    args = parser.parse_args()

    lines = open(args.spef).read().splitlines(keepends=True)
    names = {}
    unit = None
    for line in lines:
        words = line.split()
        if len(words) == 2 and re.fullmatch(r"\*\d+", words[0]):
            names[words[1].replace("\\", "")] = words[0]
        elif words[:1] == ["*C_UNIT"]:
            unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
        elif words[:1] == ["*D_NET"]:
            break
    if unit is None:
        fail(f"{args.spef} has no *C_UNIT")

    # Last net of the path that has a coupling capacitance
    for net in reversed(path_nets(args.report)):
        key = names.get(net.replace("\\", ""), net)
        inside = cap = False
        for index, line in enumerate(lines):
            words = line.split()
            if words[:1] == ["*D_NET"]:
                inside = words[1] == key
                cap = False
            elif inside and words[:1] == ["*CAP"]:
                cap = True
            elif inside and words[:1] in (["*RES"], ["*END"]):
                break
            elif inside and cap and len(words) == 4 and float(words[3]) > 0:
                old = float(words[3]) * unit
                lines[index] = f"{words[0]} {words[1]} {words[2]} {args.value / unit:g}\n"
                with open(args.out, "w") as file:
                    file.writelines(lines)
                print(f"raise_coupling: {net} {words[1]} - {words[2]} {old:.5f} pF raised to {args.value} pF")
                return
    fail(f"no net of the worst path in {args.report} has a coupling capacitance")


if __name__ == "__main__":
    main()
