#!/usr/bin/env python3
# ============================================================================
# count_cells.py
# Synthesized and placed cell counts of both levels
# ============================================================================

import argparse
import os
import re
import sys

CELL_PREFIX = "sg13g2_"
FILL = re.compile(r"_(fill|decap)(_|$)")
TAP = re.compile(r"_tap")
ANTENNA = re.compile(r"_antenna")
SLOT = re.compile(r"u_reorder\.g_part\[(\d+)\]\.g_slot\[(\d+)\]")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
# Synthesis names registers like name$_DFF_P_, so unescaped names take "$".
INSTANCE = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


def fail(message):
    print(f"count_cells: {message}")
    print("CELL COUNT FAILED")
    sys.exit(1)


def netlist_masters(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    defined = set(re.findall(r"\bmodule\s+(\w+)", text))
    masters = {}
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if match and match.group(1) not in KEYWORDS and match.group(1) not in defined:
            masters.setdefault(match.group(1), []).append(match.group(2))
    return masters


def def_masters(path):
    with open(path) as file:
        text = file.read()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    masters = {}
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M):
        masters.setdefault(master, []).append(name)
    found = sum(len(names) for names in masters.values())
    if found != int(section.group(1)):
        raise ValueError(f"{path}: {found} components read, {section.group(1)} declared")
    return masters


def lef_areas(paths):
    areas = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            areas[name] = float(width) * float(height)
    return areas


def classify(masters, blocks, areas):
    counts = {"instances": 0, "cells": 0, "antenna": 0, "fill": 0, "tap": 0, "macros": 0, "blocks": 0, "area": 0.0}
    missing = set()
    for master, instances in masters.items():
        number = len(instances)
        counts["instances"] += number
        if master in blocks:
            counts["blocks"] += number
        elif not master.startswith(CELL_PREFIX):
            counts["macros"] += number
        elif FILL.search(master):
            counts["fill"] += number
        elif TAP.search(master):
            counts["tap"] += number
        else:
            counts["cells"] += number
            if ANTENNA.search(master):
                counts["antenna"] += number
            if areas:
                if master in areas:
                    counts["area"] += number * areas[master]
                else:
                    missing.add(master)
    if missing:
        fail(f"no LEF size for {', '.join(sorted(missing))}")
    return counts


def read(kind, path, blocks, areas):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    try:
        masters = netlist_masters(path) if kind == "netlist" else def_masters(path)
    except (OSError, ValueError) as error:
        fail(str(error))
    counts = classify(masters, blocks, areas)
    if counts["cells"] == 0:
        fail(f"{path} holds no standard cell")
    return counts


def reorder_depth(path):
    with open(path) as file:
        slots = {}
        for part, slot in SLOT.findall(file.read()):
            slots.setdefault(part, set()).add(int(slot))
    depths = {len(indices) for indices in slots.values()}
    if len(slots) != 4 or len(depths) != 1:
        fail(f"reorder slots in {path} not understood: {dict(sorted(slots.items()))}")
    return depths.pop()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part-synth", required=True)
    parser.add_argument("--top-synth", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block", default="trm_part")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the sizes of the standard cells")
    args = parser.parse_args()

    for path in args.lef:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    areas = lef_areas(args.lef)
    blocks = {args.block}

    part_synth = read("netlist", args.part_synth, blocks, {})
    top_synth = read("netlist", args.top_synth, blocks, {})
    part_placed = read("def", args.part_def, blocks, areas)
    top_placed = read("def", args.top_def, blocks, areas)

    # The top's own counts leave out its partitions, which are counted once
    # per instance through the partition's own netlist and DEF.
    partitions = top_synth["blocks"]
    if partitions == 0 or top_placed["blocks"] != partitions:
        fail(f"{partitions} partitions in the synthesized top, {top_placed['blocks']} in its DEF")
    if part_synth["blocks"] or part_placed["blocks"]:
        fail("the partition instantiates a partition")
    depth = reorder_depth(args.top_synth)

    # Synthesized netlists
    print(f"reorder depth {depth}, {partitions} partitions")
    print()
    print(f"{'synthesized':<12} {'instances':>10} {'cells':>10} {'macros':>8} {'blocks':>8}")
    for name, counts in (("trm_part", part_synth), ("trm_top", top_synth)):
        print(f"{name:<12} {counts['instances']:>10,} {counts['cells']:>10,} {counts['macros']:>8,} {counts['blocks']:>8,}")
    total = top_synth["cells"] + partitions * part_synth["cells"]
    macros = top_synth["macros"] + partitions * part_synth["macros"]
    print(f"{'total':<12} {'':>10} {total:>10,} {macros:>8,}")
    print()

    # Final layouts
    area_title = f"{'area um2':>11}" if areas else ""
    print(f"{'placed':<12} {'instances':>10} {'cells':>10} {'antenna':>8} {'fill':>9} {'taps':>6} {'macros':>8} {'blocks':>8} {area_title}")
    for name, counts in (("trm_part", part_placed), ("trm_top", top_placed)):
        area = f"{counts['area']:>11,.0f}" if areas else ""
        print(f"{name:<12} {counts['instances']:>10,} {counts['cells']:>10,} {counts['antenna']:>8,} {counts['fill']:>9,} "
              f"{counts['tap']:>6,} {counts['macros']:>8,} {counts['blocks']:>8,} {area}")
    summed = {key: top_placed[key] + partitions * part_placed[key] for key in ("cells", "antenna", "fill", "tap", "macros", "area")}
    area = f"{summed['area']:>11,.0f}" if areas else ""
    print(f"{'total':<12} {'':>10} {summed['cells']:>10,} {summed['antenna']:>8,} {summed['fill']:>9,} "
          f"{summed['tap']:>6,} {summed['macros']:>8,} {'':>8} {area}")


if __name__ == "__main__":
    main()
