#!/usr/bin/env python3
# ============================================================================
# check_pin_order.py
# Top ports on their reference edges and order
# ============================================================================
#
# check_pin_order.py --reference REFERENCE.def --def NEW.def

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True)
parser.add_argument("--def", dest="def_file", required=True)
args = parser.parse_args()


def read(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"check_pin_order: no PINS section in {path}")
    ports = {}
    for name, body in re.findall(r"^\s*- (\S+) \+ NET \S+(.*?);\s*$", section.group(1), re.S | re.M):
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        placed = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        if not placed:
            sys.exit(f"check_pin_order: port {name} is not placed in {path}")
        x, y = int(placed.group(1)), int(placed.group(2))
        edge = {x == die[0]: "west", x == die[2]: "east", y == die[1]: "south", y == die[3]: "north"}.get(True)
        if edge is None:
            # A pin's place lies inside the edge by half its length
            distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            edge = min(distances, key=distances.get)
        along = y if edge in ("west", "east") else x
        ports[name] = (edge, along / units)
    return die, ports


reference_die, reference = read(args.reference)
die, ports = read(args.def_file)

faults = []
if die != reference_die:
    faults.append(f"die {die} differs from the reference die {reference_die}")
for name in sorted(set(reference) ^ set(ports)):
    faults.append(f"port {name} is in only one of the two layouts")

common = sorted(set(reference) & set(ports))
for name in common:
    if ports[name][0] != reference[name][0]:
        faults.append(f"port {name} moved from the {reference[name][0]} edge to the {ports[name][0]} edge")

shift = 0.0
for edge in ("west", "south", "east", "north"):
    names = [name for name in common if reference[name][0] == edge and ports[name][0] == edge]
    before = sorted(names, key=lambda name: (reference[name][1], name))
    after = sorted(names, key=lambda name: (ports[name][1], name))
    if before != after:
        first = next(index for index, (a, b) in enumerate(zip(before, after)) if a != b)
        faults.append(f"{edge} edge: order differs from position {first} ({before[first]} in the reference, {after[first]} now)")
    for name in names:
        shift = max(shift, abs(ports[name][1] - reference[name][1]))

print(f"check_pin_order: {len(common)} ports compared, largest move along an edge {shift:.2f} um")
for fault in faults:
    print(f"check_pin_order: {fault}")
if faults:
    print(f"PIN ORDER CHECK FAILED: {len(faults)} faults")
    sys.exit(1)
print("PIN ORDER CHECK PASSED")
