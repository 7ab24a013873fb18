#!/usr/bin/env python3
# ============================================================================
# check_shapes.py
# Netlists and layouts instantiate only the released SRAM
# ============================================================================

import argparse
import re
import sys

RELEASED = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
CELL_PREFIX = "sg13g2_"

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def netlist_masters(path):
    """Masters of all instances in a structural Verilog netlist, and the modules it defines."""
    with open(path) as file:
        text = strip_comments(file.read())
    defined = set(re.findall(r"\bmodule\s+([A-Za-z_][\w$]*)", text))
    masters = {}
    for statement in text.split(";"):
        match = re.match(r"\s*(\\?\S+)\s+(?:#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
        if not match or match.group(1) in KEYWORDS:
            continue
        masters.setdefault(match.group(1), []).append(match.group(2))
    if not masters:
        raise ValueError(f"{path} holds no instance")
    return defined, masters


def def_masters(path):
    with open(path) as file:
        text = file.read()
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    masters = {}
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.M):
        masters.setdefault(master, []).append(name)
    return set(), masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--def", dest="defs", action="append", default=[])
    parser.add_argument("--block", action="append", default=[], help="hardened block of the project")
    parser.add_argument("--expect", type=int, help="number of released macros that must be found")
    args = parser.parse_args()
    if not args.netlist and not args.defs:
        parser.error("give a netlist or a DEF")

    faults = 0
    for kind, path in [("netlist", p) for p in args.netlist] + [("def", p) for p in args.defs]:
        defined, masters = netlist_masters(path) if kind == "netlist" else def_masters(path)
        released = 0
        for master, instances in sorted(masters.items()):
            if master in defined or master.startswith(CELL_PREFIX) or master in args.block:
                continue
            if master == RELEASED:
                released += len(instances)
                continue
            faults += len(instances)
            for instance in instances:
                print(f"FAIL: {path}: {instance} is a {master}, not the released {RELEASED}")
        print(f"{path}: {released} x {RELEASED}")
        if args.expect is not None and released != args.expect:
            print(f"FAIL: {path}: {released} released macros, {args.expect} expected")
            faults += 1

    if faults:
        print(f"SHAPE CHECK FAILED: {faults} faults")
        sys.exit(1)
    print("SHAPE CHECK PASSED")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"SHAPE CHECK FAILED: could not run: {error}")
        sys.exit(2)
