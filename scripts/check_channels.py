#!/usr/bin/env python3
# ============================================================================
# check_channels.py
# Width and emptiness of the channels between macros
# ============================================================================

import argparse
import re
import sys

ORIENT_SWAPS = {"E", "W", "FE", "FW"}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_components(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, flags=re.S)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    components = []
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, flags=re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro", default="RM_", help="start of the macros' master names")
    parser.add_argument("--max-width", type=float, help="widest channel allowed, in um")
    parser.add_argument("--columns", action="store_true",
                        help="also take gaps between macros one above the other")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    boxes = []
    for name, master, x, y, orient in read_components(args.layout):
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ORIENT_SWAPS:
            width, height = height, width
        boxes.append((name, master, [x, y, x + width, y + height]))
    macros = sorted((box for box in boxes if box[1].startswith(args.macro)), key=lambda box: box[2][0])
    cells = [box for box in boxes if not box[1].startswith(args.macro)]

    # A channel is the gap between two macros side by side in one row, or
    # one above the other in one column.
    channels = []
    for index, (name, master, left) in enumerate(macros):
        right = None
        for other_name, other_master, other in macros[index + 1:]:
            overlap = min(left[3], other[3]) - max(left[1], other[1])
            if overlap > 0 and other[0] >= left[2]:
                right = (other_name, other)
                break
        if right:
            rect = [left[2], max(left[1], right[1][1]), right[1][0], min(left[3], right[1][3])]
            channels.append((name, right[0], rect, "x"))
    for name, master, lower in macros if args.columns else []:
        above = [(other[1], other_name, other) for other_name, other_master, other in macros
                 if other[1] >= lower[3] and min(lower[2], other[2]) - max(lower[0], other[0]) > 0]
        if above:
            y, upper_name, upper = min(above)
            rect = [max(lower[0], upper[0]), lower[3], min(lower[2], upper[2]), upper[1]]
            channels.append((name, upper_name, rect, "y"))

    failures = 0
    for west, east, rect, axis in channels:
        width = rect[2] - rect[0] if axis == "x" else rect[3] - rect[1]
        length = rect[3] - rect[1] if axis == "x" else rect[2] - rect[0]
        inside = [name for name, master, box in cells
                  if box[0] < rect[2] and box[2] > rect[0] and box[1] < rect[3] and box[3] > rect[1]]
        separator = "|" if axis == "x" else "/"
        print(f"channel {west} {separator} {east}: {width:.2f} um wide, {length:.2f} um long, {len(inside)} cells")
        if inside:
            print(f"FAIL: {len(inside)} cells in the channel, such as {inside[0]}")
            failures += 1
        if args.max_width is not None and width > args.max_width + 1e-6:
            print(f"FAIL: channel is {width:.2f} um wide, over {args.max_width} um")
            failures += 1
    if not channels:
        print("no channels between macros")
    if failures:
        print(f"CHANNEL CHECK FAILED: {failures} faults")
        sys.exit(1)
    print("CHANNEL CHECK PASSED")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, AttributeError) as error:
        print(f"CHANNEL CHECK FAILED: could not run: {error}")
        sys.exit(2)
