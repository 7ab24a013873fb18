#!/usr/bin/env python3
# ============================================================================
# scale_spef.py
# Corner copy of a nominal SPEF
# ============================================================================
"""Scale every capacitance of a SPEF file by one factor, resistances kept."""

import argparse
import sys


def scale_value(text, factor):
    return "%.6g" % (float(text) * factor)


def scale(lines, factor):
    section = None
    nets = 0
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            yield line
            continue
        key = fields[0]
        if key == "*D_NET":
            if len(fields) != 3:
                raise ValueError("line %d: unparsed *D_NET" % number)
            nets += 1
            section = None
            yield "*D_NET %s %s\n" % (fields[1], scale_value(fields[2], factor))
        elif key in ("*CAP", "*RES"):
            section = key
            yield line
        elif key in ("*CONN", "*END", "*INDUC"):
            section = None
            yield line
        elif section is not None and not key.startswith("*"):
            if section == "*CAP" and len(fields) not in (3, 4):
                raise ValueError("line %d: unparsed capacitance" % number)
            if section == "*RES" and len(fields) != 4:
                raise ValueError("line %d: unparsed resistance" % number)
            if section == "*CAP":
                fields[-1] = scale_value(fields[-1], factor)
            yield " ".join(fields) + "\n"
        else:
            yield line
    if nets == 0:
        raise ValueError("no *D_NET found")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    try:
        with open(args.source) as source:
            lines = list(scale(source, args.factor))
    except (OSError, ValueError) as error:
        sys.exit("scale_spef: %s: %s" % (args.source, error))
    with open(args.target, "w") as target:
        target.writelines(lines)
    print("scale_spef: %s x%g -> %s" % (args.source, args.factor, args.target))


if __name__ == "__main__":
    main()
