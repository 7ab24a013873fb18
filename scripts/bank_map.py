#!/usr/bin/env python3
# ============================================================================
# bank_map.py
# Generates the bank map's macro tables from the DEFs
# ============================================================================

import argparse
import re
import sys

RELEASED = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
PARTITION = "trm_part"
PARTITIONS = {0: "north-west", 1: "north-east", 2: "south-west", 3: "south-east"}

# DEF orientations as matrices, and their names in the Specification
MATRICES = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1)}
NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}


def fail(message):
    print(f"bank_map: {message}", file=sys.stderr)
    print("BANK MAP FAILED", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(str(error))


# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------
def def_design(path):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and components):
        fail(f"{path} lacks UNITS, a rectangular DIEAREA or COMPONENTS")
    places = {}
    pattern = r"^\s*- (\S+) (\S+)\s.*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)"
    for name, master, x, y, orient in re.findall(pattern, components.group(1), re.M):
        places[name] = (master, int(x), int(y), orient)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    if (x0, y0) != (0, 0):
        fail(f"{path}: die does not start at the origin")
    return int(units.group(1)), (x1, y1), places


def lef_size(path, macro):
    text = read(path)
    match = re.search(rf"^MACRO {macro}\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M)
    origin = re.search(rf"^MACRO {macro}\s.*?^\s*ORIGIN ([-\d.]+) ([-\d.]+)", text, re.S | re.M)
    if not match:
        fail(f"{path} gives no SIZE of {macro}")
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        fail(f"{path}: {macro} has its origin off its corner")
    return float(match.group(1)), float(match.group(2))


def netlist_instances(path, master):
    text = read(path)
    return set(re.findall(rf"^\s*{master}\s+(\\\S+|[\w$]+)\s*\(", text, re.M))


# ----------------------------------------------------------------------------
# Placement arithmetic
# ----------------------------------------------------------------------------
def matrix(orient, where):
    if orient not in MATRICES:
        fail(f"{where} has orientation {orient}, which this script does not handle")
    return MATRICES[orient]


def apply(m, x, y):
    return m[0] * x + m[1] * y, m[2] * x + m[3] * y


def compose(outer, inner):
    a, b, c, d = outer
    e, f, g, h = inner
    return (a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)


def placed(m, size, location):
    """Transform of a master with box (0, 0, w, h) whose box lands at location."""
    corners = [apply(m, x, y) for x in (0, size[0]) for y in (0, size[1])]
    return (location[0] - min(x for x, _ in corners), location[1] - min(y for _, y in corners))


def box(m, offset, size):
    corners = [apply(m, x, y) for x in (0, size[0]) for y in (0, size[1])]
    xs = [x + offset[0] for x, _ in corners]
    ys = [y + offset[1] for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def um(value, dbu):
    text = f"{value / dbu:,.3f}"
    return text[:-1] if text.endswith("0") else text


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    args = parser.parse_args()

    top_dbu, _, top_places = def_design(args.top_def)
    part_dbu, part_die, part_places = def_design(args.part_def)
    if top_dbu != part_dbu:
        fail(f"DEF units differ: {top_dbu} and {part_dbu}")
    dbu = top_dbu
    macro_size = tuple(round(value * dbu) for value in lef_size(args.macro_lef, RELEASED))

    top_instances = netlist_instances(args.top_netlist, PARTITION)
    part_instances = netlist_instances(args.part_netlist, RELEASED)

    logical, physical = [], []
    for partition in range(4):
        part_name = f"u_part{partition}"
        if part_name not in top_instances:
            fail(f"{args.top_netlist} has no {PARTITION} {part_name}")
        if part_name not in top_places or top_places[part_name][0] != PARTITION:
            fail(f"{args.top_def} places no {PARTITION} {part_name}")
        _, px, py, part_orient = top_places[part_name]
        part_matrix = matrix(part_orient, part_name)
        part_offset = placed(part_matrix, part_die, (px, py))

        for bank in range(4):
            macro_name = f"u_bank{bank}.u_sram.u_macro"
            if "\\" + macro_name not in part_instances and macro_name not in part_instances:
                fail(f"{args.part_netlist} has no {RELEASED} {macro_name}")
            if macro_name not in part_places or part_places[macro_name][0] != RELEASED:
                fail(f"{args.part_def} places no {RELEASED} {macro_name}")
            _, mx, my, macro_orient = part_places[macro_name]
            macro_matrix = matrix(macro_orient, macro_name)
            macro_offset = placed(macro_matrix, macro_size, (mx, my))

            # Macro in die coordinates
            die_matrix = compose(part_matrix, macro_matrix)
            shifted = apply(part_matrix, *macro_offset)
            die_offset = (shifted[0] + part_offset[0], shifted[1] + part_offset[1])
            x0, y0, x1, y1 = box(die_matrix, die_offset, macro_size)
            die_orient = next(name for name, m in MATRICES.items() if m == die_matrix)

            identity = 4 * partition + bank
            row_bits = (partition >> 1) | ((bank >> 1) << 1)
            column_bits = (partition & 1) | ((bank & 1) << 1)
            logical.append([identity, f"``bist_fail[{identity}]``", part_name, bank,
                            f"``r mod 4 = {row_bits}``", f"``w mod 4 = {column_bits}``",
                            f"``{part_name}/{macro_name}``"])
            physical.append([identity, f"{um(px, dbu)}, {um(py, dbu)} {NAMES[part_orient]}",
                             f"{um(mx, dbu)}, {um(my, dbu)} {NAMES[macro_orient]}",
                             f"{um(x0, dbu)}, {um(y0, dbu)}", f"{um(x1, dbu)}, {um(y1, dbu)}",
                             NAMES[die_orient]])

    print(rst_table(["Macro", "Fail bit", "Partition", "Bank", "World rows", "Word columns", "Instance path"],
                    logical))
    print()
    print(rst_table(["Macro", "Partition origin", "Macro origin in partition", "Die lower left",
                     "Die upper right", "Die orientation"], physical))


if __name__ == "__main__":
    main()
