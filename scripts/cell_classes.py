#!/usr/bin/env python3
# ============================================================================
# cell_classes.py
# Placed cells of partition layouts by class
# ============================================================================

import argparse
import re
import sys

# Classes in the order of the table. A cell takes the first class whose
# master or instance name matches.
CLASSES = [
    ("antenna diodes",          r"_antenna",                 None),
    ("tie cells",               r"^sg13g2_tie",              None),
    ("scan flip-flops",         r"^sg13g2_sdf",              None),
    ("clock gates",             r"^sg13g2_s?lgcp_",          None),
    ("clock tree",              None,                        r"^(clkbuf|clkload|clkinv|delaybuf)_"),
    ("hold buffers",            None,                        r"^hold\d+$"),
    ("crosstalk hold cells",    None,                        r"^si_hold_\d+_\d+$"),
    ("designed trees",          None,                        r"^(tree|tree_inverter|length_repeater)_\d+$"),
    ("port buffers",            None,                        r"^(input|output)\d+$|^scan_(in|out)\d+_buffer$"),
    ("setup and electrical repair", None,
     r"^(rebuffer|split|clone|fanout|load_slew|max_cap|max_length|wire|remap|sizeup)\d+$"),
    ("synthesized logic",       None,                        r"^_\d+_$|\.|\$"),
]
EXCLUDED = [
    ("fill cells",              r"^sg13g2_(fill|decap)_"),
    ("macros",                  r"^RM_IHPSG13_"),
]


def fail(message):
    print(f"cell_classes: {message}")
    print("CELL CLASSES FAILED")
    sys.exit(1)


def components(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(str(error))
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    cells = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(cells) != int(section.group(1)):
        fail(f"{path}: {len(cells)} components read, {section.group(1)} declared")
    return cells


def classify(cells):
    counts = {name: 0 for name, _, _ in CLASSES}
    excluded = {name: 0 for name, _ in EXCLUDED}
    unknown = []
    for instance, master in cells:
        instance = instance.replace("\\", "")
        for name, pattern in EXCLUDED:
            if re.search(pattern, master):
                excluded[name] += 1
                break
        else:
            for name, master_pattern, instance_pattern in CLASSES:
                if master_pattern and re.search(master_pattern, master):
                    counts[name] += 1
                    break
                if instance_pattern and re.search(instance_pattern, instance):
                    counts[name] += 1
                    break
            else:
                unknown.append(f"{instance} ({master})")
    if unknown:
        fail(f"{len(unknown)} cells in no class, such as {', '.join(unknown[:5])}")
    return counts, excluded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", action="append", required=True, help="column title, one a layout")
    parser.add_argument("--def", dest="defs", action="append", required=True)
    parser.add_argument("--limit", type=int, help="placed cells that the last layout must stay below")
    args = parser.parse_args()
    if len(args.name) != len(args.defs):
        fail("give one --name for each --def")

    results = [classify(components(path)) for path in args.defs]
    width = max(len(name) for name, _, _ in CLASSES + [(name, None, None) for name, _ in EXCLUDED]) + 2
    print(f"{'class':<{width}}" + "".join(f"{name:>14}" for name in args.name))
    for name, _, _ in CLASSES:
        print(f"{name:<{width}}" + "".join(f"{counts[name]:>14,}" for counts, _ in results))
    totals = [sum(counts.values()) for counts, _ in results]
    print(f"{'placed cells':<{width}}" + "".join(f"{total:>14,}" for total in totals))
    for name, _ in EXCLUDED:
        print(f"{'(' + name + ', apart)':<{width}}" + "".join(f"{excluded[name]:>14,}" for _, excluded in results))

    if args.limit is not None:
        if totals[-1] >= args.limit:
            fail(f"{args.name[-1]} places {totals[-1]:,} cells, not below {args.limit:,}")
        print(f"CELL CLASSES PASSED: {args.name[-1]} places {totals[-1]:,} cells, below {args.limit:,}")


if __name__ == "__main__":
    main()
