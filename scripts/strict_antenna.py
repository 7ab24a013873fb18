#!/usr/bin/env python3
# ============================================================================
# strict_antenna.py
# Antenna check that judges each metal layer with the net as built so far
# ============================================================================
#
# The kit's antenna deck decides once per net whether a protection diode
# is present, on the net joined through every layer. A gate whose only
# diffusion (a driver's drain or a diode) is joined by a higher metal then
# counts as protected on every lower layer too, although the lower metal
# is etched before that higher layer exists. Nets that cross a hardened
# partition's edge are such nets: the driver sits inside one partition and
# the gate in another, and the top joins them on Metal3 and above.
#
# This script writes a run-time copy of the kit's deck into the build
# folder with three changes, so that diffusion counts only where it is
# joined at the layer being judged:
#   1. the net-wide diode flag is set to 0 (every ratio is held to the
#      limit without a diode, Ant.b/Ant.d);
#   2. each layer's evaluation also collects the diffusion that the net
#      reaches through the layers joined so far;
#   3. that layer's ratio is 0 where this diffusion exceeds 0.16 um2.
# Nothing of the kit is committed: the copy is made from the installed deck
# at each run. Each change must match exactly once, or the script fails.
#
# strict_antenna.py --gds GDS --top CELL --work DIR [--klayout EXE]
#                   [--threads 4] [--margin 0.10]
# Writes DIR/strict_antenna.drc, DIR/antenna.lyrdb, DIR/antenna.log and
# DIR/summary.txt (markers by rule, with the net's ratio where the report
# gives it). Exits 1 when a marker exceeds its rule's limit by more than
# --margin or has no ratio, 2 when the check cannot run or its report
# cannot be read.

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET


def fail(message, code=2):
    print(f"STRICT ANTENNA ERROR: {message}", file=sys.stderr)
    sys.exit(code)


def make_deck(kit_deck, out_deck):
    text = open(kit_deck).read()
    deck_dir = os.path.dirname(os.path.abspath(kit_deck))
    changes = [
        # 1. no net-wide diode
        (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
        # 2. each layer's evaluation sees the diffusion joined so far
        (r"\{ var =>", '{ "d" => diode, var =>'),
        # 3. a layer's ratio is 0 where that diffusion protects the gate
        (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
        # the copy lives in the build folder: read the kit's rule values
        (r"^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{deck_dir}'"),
    ]
    for pattern, repl in changes:
        text, count = re.subn(pattern, repl, text, flags=re.M)
        if count != 1:
            fail(f"{kit_deck}: '{pattern}' matched {count} times, not once")
    with open(out_deck, "w") as handle:
        handle.write("# Run-time copy of the kit's antenna deck, written by "
                     "scripts/strict_antenna.py; do not commit.\n")
        handle.write(text)

METALS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
VIAS = ["v1", "v2", "v3", "v4", "tv1", "tv2"]
LAYERS = {"Metal1": ("m", 0), "Metal2": ("m", 1), "Metal3": ("m", 2), "Metal4": ("m", 3),
          "Metal5": ("m", 4), "TopMetal1": ("m", 5), "TopMetal2": ("m", 6),
          "Via1": ("v", 0), "Via2": ("v", 1), "Via3": ("v", 2), "Via4": ("v", 3),
          "TopVia1": ("v", 4), "TopVia2": ("v", 5)}


def rule_ratio(rule, values):
    """Cumulative ratio that a marker's rule (Ant.b/e on metals, Ant.d/f on vias) judges."""
    found = re.match(r"Ant\.[bdef]_(\w+)$", rule)
    if not found or found.group(1) not in LAYERS:
        return None
    kind, index = LAYERS[found.group(1)]
    names = (METALS if kind == "m" else VIAS)[:index + 1]
    try:
        return sum(float(values[f"{name}_ratio"]) for name in names)
    except KeyError:
        return None


def read_markers(lyrdb):
    try:
        root = ET.parse(lyrdb).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {lyrdb}: {error}")
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        found = re.search(r"[=:]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", category.findtext("description") or "")
        if name and found:
            limits[name.strip("'\"")] = float(found.group(1))
    markers = []
    items = root.find("items")
    if items is None:
        fail(f"{lyrdb} has no items section")
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'\"")
        values = [v.text or "" for v in item.iter("value")]
        numbers = []
        for value in values:
            # KLayout 0.30 writes each net property as its own value,
            # "[#sum_m1_m2] float: 396.9"
            tagged = re.match(r"\[#?([A-Za-z0-9_]+)\]\s*\w*:\s*([0-9.eE+-]+)$", value.strip())
            if tagged:
                numbers.append(tagged.groups())
                continue
            for found in re.findall(r"([a-z0-9_]+)\s*[:=]>?\s*([0-9.eE+-]+)", value):
                numbers.append(found)
        box = next((v for v in values if v.startswith(("polygon", "box", "edge"))), "")
        markers.append((rule, box, dict(numbers)))
    return markers, limits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--kit-deck", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"),
        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--margin", type=float, default=0.10,
                        help="share over a rule's limit that may stand (0.10: 220 against 200)")
    args = parser.parse_args()

    for path in (args.gds, args.kit_deck):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "strict_antenna.drc")
    lyrdb = os.path.join(args.work, "antenna.lyrdb")
    log = os.path.join(args.work, "antenna.log")
    if os.path.exists(lyrdb):
        os.remove(lyrdb)
    make_deck(args.kit_deck, deck)

    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(
            [args.klayout, "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
             "-rd", f"topcell={args.top}", "-rd", f"threads={args.threads}", "-rd", f"report={os.path.abspath(lyrdb)}"],
            stdout=handle, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60
    if result.returncode != 0:
        fail(f"the deck stopped with code {result.returncode} after {minutes:.1f} min; see {log}")
    if not os.path.isfile(lyrdb):
        fail(f"no report {lyrdb} after {minutes:.1f} min")

    markers, limits = read_markers(lyrdb)
    by_rule = {}
    for rule, _, _ in markers:
        by_rule[rule] = by_rule.get(rule, 0) + 1
    lines = [f"strict antenna check of {args.gds} ({args.top}), {minutes:.1f} min",
             f"markers: {len(markers)}"]
    for rule in sorted(by_rule):
        lines.append(f"  {rule}: {by_rule[rule]} (limit {limits.get(rule, 'unknown')})")

    # Each marker is judged by its own rule: the cumulative ratio of the
    # metals or vias up to the rule's layer, against the rule's limit with
    # the margin of --margin.
    over = 0
    for rule, box, values in markers:
        ratio = rule_ratio(rule, values)
        limit = limits.get(rule)
        stands = ratio is not None and limit is not None and ratio <= limit * (1 + args.margin)
        if not stands:
            over += 1
        shown = "unknown" if ratio is None else f"{ratio:.1f}"
        lines.append(f"  marker {rule} {box} ratio {shown} limit {limit} {'stands' if stands else 'FAILS'}")
    summary = "\n".join(lines) + "\n"
    with open(os.path.join(args.work, "summary.txt"), "w") as handle:
        handle.write(summary)
    print(summary, end="")
    if over:
        print(f"STRICT ANTENNA FAIL: {over} markers over their limit by more than {args.margin:.0%} or without a ratio")
        sys.exit(1)
    print("STRICT ANTENNA PASS")


if __name__ == "__main__":
    main()
