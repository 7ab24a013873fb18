# ============================================================================
# net_classes.py
# Ingress column routing demand by net class
# ============================================================================

import argparse
import collections
import csv
import re
import sys

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the global-routed top")
parser.add_argument("--guide", required=True, help="route guides of the same database")
parser.add_argument("--lef", action="append", required=True, help="cell and partition LEFs")
parser.add_argument("--gcell", type=float, default=7.2)
parser.add_argument("--band", type=int, default=10, help="gcell rows in a band")
parser.add_argument("--adjust", action="append", default=[], metavar="LAYER=VALUE",
                    help="global routing derating of a vertical layer")
parser.add_argument("--title", default="")
parser.add_argument("--csv")
parser.add_argument("--svg")
parser.add_argument("--ends", help="list the ends of the nets of this class")
args = parser.parse_args()

VERTICAL = {"Metal2": 0.48, "Metal4": 0.48, "TopMetal1": 2.28}
adjust = {"Metal2": 0.0, "Metal4": 0.0, "TopMetal1": 0.0}
for item in args.adjust:
    layer, value = item.split("=")
    adjust[layer] = float(value)

# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------
pin_direction = {}
block_size = {}
for path in args.lef:
    text = open(path).read()
    for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE (\S+) BY (\S+)", body)
        if re.search(r"CLASS BLOCK", body) and size:
            block_size[macro] = (float(size.group(1)), float(size.group(2)))
        for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.S | re.M):
            direction = re.search(r"DIRECTION (\w+)", pin_body)
            pin_direction[(macro, pin)] = direction.group(1) if direction else "INOUT"

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

place = {}
master_of = {}
section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                                     section, re.M):
    name = name.replace("\\", "")
    master_of[name] = master
    place[name] = (int(x) / units, int(y) / units)

ports = {}
section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M).group(1)
for name, body in re.findall(r"^\s*- (\S+) \+ NET \S+(.*?);\s*$", section, re.S | re.M):
    placed = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
    direction = re.search(r"DIRECTION (\w+)", body)
    if placed and "USE POWER" not in body and "USE GROUND" not in body:
        ports[name] = (int(placed.group(1)) / units, int(placed.group(2)) / units, direction.group(1))

nets = {}
clock_nets = set()
section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M).group(1)
for entry in re.split(r"\n\s*- ", "\n" + section)[1:]:
    name = entry.split(None, 1)[0].replace("\\", "")
    pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]
    nets[name] = pins
    if "USE CLOCK" in entry:
        clock_nets.add(name)

partitions = {name: xy for name, xy in place.items() if master_of[name] in block_size}
if not partitions:
    sys.exit(f"net_classes: no partition in {args.def_file}")
part_w, part_h = block_size[master_of[next(iter(partitions))]]
array_x0 = min(x for x, y in partitions.values())
array_x1 = max(x for x, y in partitions.values()) + part_w
array_y0 = min(y for x, y in partitions.values())
array_y1 = max(y for x, y in partitions.values()) + part_h
west_parts = {name for name, (x, y) in partitions.items() if x == array_x0}

# ----------------------------------------------------------------------------
# Buffer trees
# ----------------------------------------------------------------------------
# Nets joined by buffers, inverters, delay cells and repeaters form one
# signal, which is classed as a whole.
def is_repeater(master):
    return re.match(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+$", master)

def is_filler(master):
    return master.startswith(("sg13g2_antenna", "sg13g2_fill", "sg13g2_decap", "sg13g2_tie"))

parent = {name: name for name in nets}

def find(name):
    while parent[name] != name:
        parent[name] = parent[parent[name]]
        name = parent[name]
    return name

inst_nets = collections.defaultdict(list)
for net, pins in nets.items():
    for inst, pin in pins:
        if inst != "PIN":
            inst_nets[inst].append(net)
for inst, members in inst_nets.items():
    if is_repeater(master_of.get(inst, "")) and len(members) > 1:
        root = find(members[0])
        for other in members[1:]:
            parent[find(other)] = root

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
CLASSES = [
    ("clock", "clock", "#7f7f7f"),
    ("reset", "reset", "#bcbd22"),
    ("test", "scan, test and memory test", "#d62728"),
    ("stamp", "stamp requests", "#1f77b4"),
    ("maint", "maintenance requests", "#17becf"),
    ("read", "readout requests", "#9467bd"),
    ("credit", "credits and wake", "#ff7f0e"),
    ("stream", "stamp stream port", "#8c564b"),
    ("north", "across the array, north margin", "#2ca02c"),
    ("south", "across the array, south margin", "#98df8a"),
    ("channel", "across the horizontal channel", "#e377c2"),
    ("logic", "ingress logic", "#c7c7c7"),
]

TEST_PORT = re.compile(r"^(scan_|test_mode|bist_)")
TEST_PART = re.compile(r"^(scan_|test_mode|bist_)")

features = collections.defaultdict(set)
for net, pins in nets.items():
    group = find(net)
    if net in clock_nets or net in ("clk_core", "clk_disp"):
        features[group].add("clock")
    for inst, pin in pins:
        if inst == "PIN":
            if TEST_PORT.match(pin):
                features[group].add("test")
            elif pin.startswith("rst_"):
                features[group].add("reset")
            elif pin.startswith("clk_"):
                features[group].add("clock")
            elif pin.startswith("stamp_"):
                features[group].add("stream")
            x, y, direction = ports[pin]
            features[group].add("west" if x < array_x0 else "east" if x > array_x1 else "middle")
            continue
        master = master_of.get(inst, "")
        if is_filler(master) or master == "":
            continue
        if master in block_size:
            features[group].add("partition")
            if TEST_PART.match(pin):
                features[group].add("test")
            elif pin == "rst_core_n":
                features[group].add("reset")
            elif pin == "clk_core":
                features[group].add("clock")
            elif re.match(r"(req|thru)_stamp_|rsp_thru_", pin) and inst in west_parts:
                features[group].add("stamp")
            elif re.match(r"(req|thru)_maint_", pin):
                features[group].add("maint")
            elif re.match(r"(req|thru)_read_", pin):
                features[group].add("read")
            elif re.match(r"credit_|wake", pin):
                features[group].add("credit")
            continue
        if pin in ("CLK", "GATE") and pin_direction.get((master, pin)) == "INPUT":
            features[group].add("clock")
        elif pin == "RESET_B":
            features[group].add("reset")
        elif pin == "SCE" or inst.startswith("u_bist."):
            features[group].add("test")
        if inst.startswith("lane_repeater_"):
            y = place[inst][1]
            if y > array_y1 or y < array_y0:
                features[group].add("lane_north" if y > array_y1 else "lane_south")
        if not is_repeater(master):
            x, y = place[inst]
            features[group].add("west" if x < array_x0 else "east" if x > array_x1 else "middle")
            features[group].add("cell")

# Scan stitching nets load nothing but a scan data pin. They are marked
# alone, because a functional signal often ends in a stitching branch.
stitching = set()
for net, pins in nets.items():
    loads = [(inst, pin) for inst, pin in pins if inst != "PIN"
             and pin_direction.get((master_of.get(inst, ""), pin)) == "INPUT"
             and not is_filler(master_of.get(inst, ""))]
    if loads and all(pin == "SCD" for inst, pin in loads):
        stitching.add(net)


def classify(net):
    found = features[find(net)]
    for key in ("clock", "reset", "test", "stamp", "maint", "read", "credit", "stream"):
        if key in found:
            return key
    if "lane_north" in found or "lane_south" in found:
        return "north" if "lane_north" in found else "south"
    if "west" in found and "east" in found:
        return "channel"
    return "test" if net in stitching else "logic"

# ----------------------------------------------------------------------------
# Demand through the ingress column
# ----------------------------------------------------------------------------
# Each guide on a vertical layer that spans several gcell rows uses one
# track on every row boundary that it crosses.
gcell = args.gcell
rows = int(round((die[3] - die[1]) / gcell))
column_gcells = int(array_x0 // gcell) + (1 if array_x0 % gcell > gcell / 2 else 0)
column_x1 = column_gcells * gcell

demand = collections.defaultdict(lambda: [0] * rows)
layer_demand = collections.defaultdict(lambda: [0] * rows)
class_nets = collections.Counter()
class_length = collections.Counter()
net_class = {}
guide_text = open(args.guide).read()
for name, body in re.findall(r"^(\S+)\n\(\n(.*?)^\)", guide_text, re.S | re.M):
    name = name.replace("\\", "")
    if name not in nets:
        continue
    kind = classify(name)
    net_class[name] = kind
    used = False
    for x0, y0, x1, y1, layer in re.findall(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$", body, re.M):
        if layer not in VERTICAL:
            continue
        x0, y0, x1, y1 = (int(v) / units for v in (x0, y0, x1, y1))
        if (x0 + x1) / 2 > column_x1:
            continue
        first = int(round(y0 / gcell))
        last = int(round(y1 / gcell))
        for boundary in range(first + 1, last):
            demand[kind][boundary] += 1
            layer_demand[layer][boundary] += 1
        if last - first > 1:
            used = True
            class_length[kind] += (y1 - y0 - gcell)
    if used:
        class_nets[kind] += 1

if not net_class:
    sys.exit(f"net_classes: no guide of a net of {args.def_file} in {args.guide}")

# Tracks of each vertical layer across the column, less the derating
capacity = {layer: int(column_x1 / pitch) * (1 - adjust[layer]) for layer, pitch in VERTICAL.items()}
total_capacity = sum(capacity.values())

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
print(f"net_classes: die {die[2]:.2f} x {die[3]:.2f} um, array x {array_x0:.2f}-{array_x1:.2f} "
      f"y {array_y0:.2f}-{array_y1:.2f} um, ingress column {column_gcells} gcells ({column_x1:.1f} um)")
print(f"net_classes: derated vertical tracks across the column "
      + ", ".join(f"{layer} {value:.0f}" for layer, value in capacity.items()) + f", total {total_capacity:.0f}"
      + f" ({total_capacity / column_gcells:.1f} a gcell)")
print()
print(f"{'class':<34} {'nets':>6} {'wire mm':>8} {'peak':>6} {'at um':>7}")
for key, label, colour in CLASSES:
    peak = max(demand[key]) if key in demand else 0
    at = demand[key].index(peak) * gcell if peak else 0
    print(f"{label:<34} {class_nets[key]:>6} {class_length[key] / 1000:>8.1f} {peak:>6} {at:>7.0f}")
total = [sum(demand[key][row] for key, label, colour in CLASSES) for row in range(rows)]
over = [max(0, value - total_capacity) for value in total]
print(f"{'all':<34} {sum(class_nets.values()):>6} {sum(class_length.values()) / 1000:>8.1f} {max(total):>6} "
      f"{total.index(max(total)) * gcell:>7.0f}")
print(f"net_classes: rows over the derated tracks {sum(1 for value in over if value)}, "
      f"from {min((row for row in range(rows) if over[row]), default=0) * gcell:.0f} "
      f"to {max((row for row in range(rows) if over[row]), default=0) * gcell:.0f} um, "
      f"tracks over summed on the row boundaries {sum(over)}")

band = args.band
print()
header = f"{'band um':<12}" + "".join(f"{key:>8}" for key, label, colour in CLASSES) + f"{'total':>7}{'cap':>6}"
print(header)
bands = []
for start in range(0, rows, band):
    stop = min(rows, start + band)
    values = {key: max(demand[key][start:stop]) if key in demand else 0 for key, label, colour in CLASSES}
    peak = max(total[start:stop])
    bands.append((start * gcell, stop * gcell, values, peak))
    print(f"{start * gcell:>5.0f}-{stop * gcell:<6.0f}" + "".join(f"{values[key]:>8}" for key, label, colour in CLASSES)
          + f"{peak:>7}{total_capacity:>6.0f}")

if args.csv:
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["y_um"] + [key for key, label, colour in CLASSES] + list(VERTICAL) + ["total", "capacity"])
        for row in range(rows):
            writer.writerow([f"{row * gcell:.1f}"] + [demand[key][row] for key, label, colour in CLASSES]
                            + [layer_demand[layer][row] for layer in VERTICAL] + [total[row], f"{total_capacity:.0f}"])

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Left, the die with the column and the partitions; right, the demand on
# every row boundary stacked by class beside the derated tracks.
if args.svg:
    height = 640.0
    scale = height / (die[3] - die[1])
    die_w = (die[2] - die[0]) * scale
    plot_x0 = die_w + 40
    plot_w = 420.0
    limit = max(max(total), total_capacity) * 1.1
    width = plot_x0 + plot_w + 260

    def sy(y):
        return 20 + height - y * scale

    shapes = [f'<rect x="0" y="0" width="{width:.0f}" height="{height + 70:.0f}" fill="white"/>',
              f'<rect x="10" y="{sy(die[3]):.1f}" width="{die_w:.1f}" height="{height:.1f}" fill="none" stroke="black"/>',
              f'<rect x="10" y="{sy(die[3]):.1f}" width="{column_x1 * scale:.1f}" height="{height:.1f}" fill="#ffe9b0"/>']
    for name, (x, y) in sorted(partitions.items()):
        shapes.append(f'<rect x="{10 + x * scale:.1f}" y="{sy(y + part_h):.1f}" width="{part_w * scale:.1f}" '
                      f'height="{part_h * scale:.1f}" fill="#dde6f0" stroke="black"/>')
        shapes.append(f'<text x="{10 + (x + part_w / 2) * scale:.1f}" y="{sy(y + part_h / 2):.1f}" '
                      f'font-family="DejaVu Sans" font-size="11" text-anchor="middle">{name}</text>')
    for row in range(rows):
        x = plot_x0
        for key, label, colour in CLASSES:
            value = demand[key][row] if key in demand else 0
            if value:
                w = value / limit * plot_w
                shapes.append(f'<rect x="{x:.2f}" y="{sy((row + 0.5) * gcell):.2f}" width="{w:.2f}" '
                              f'height="{gcell * scale + 0.3:.2f}" fill="{colour}"/>')
                x += w
    cap_x = plot_x0 + total_capacity / limit * plot_w
    shapes.append(f'<line x1="{cap_x:.1f}" y1="{sy(die[3]):.1f}" x2="{cap_x:.1f}" y2="{sy(0):.1f}" '
                  f'stroke="black" stroke-width="2"/>')
    shapes.append(f'<text x="{cap_x + 4:.1f}" y="{sy(die[3]) + 12:.1f}" font-family="DejaVu Sans" font-size="11">'
                  f'derated tracks {total_capacity:.0f}</text>')
    shapes.append(f'<rect x="{plot_x0:.1f}" y="{sy(die[3]):.1f}" width="{plot_w:.1f}" height="{height:.1f}" '
                  f'fill="none" stroke="black"/>')
    for tick in range(0, int(limit) + 1, 50):
        tx = plot_x0 + tick / limit * plot_w
        shapes.append(f'<text x="{tx:.1f}" y="{sy(0) + 14:.1f}" font-family="DejaVu Sans" font-size="10" '
                      f'text-anchor="middle">{tick}</text>')
    shapes.append(f'<text x="{plot_x0 + plot_w / 2:.1f}" y="{sy(0) + 30:.1f}" font-family="DejaVu Sans" '
                  f'font-size="11" text-anchor="middle">vertical tracks used on a gcell row boundary of the '
                  f'ingress column</text>')
    for mm in range(0, int(die[3] / 1000) + 1):
        for offset in (0, 0.5):
            y = (mm + offset) * 1000
            if y <= die[3]:
                shapes.append(f'<text x="{plot_x0 - 4:.1f}" y="{sy(y) + 4:.1f}" font-family="DejaVu Sans" '
                              f'font-size="10" text-anchor="end">{y / 1000:.1f}</text>')
    for index, (key, label, colour) in enumerate(CLASSES):
        ly = 40 + index * 18
        shapes.append(f'<rect x="{plot_x0 + plot_w + 14:.1f}" y="{ly:.1f}" width="12" height="12" fill="{colour}"/>')
        shapes.append(f'<text x="{plot_x0 + plot_w + 32:.1f}" y="{ly + 10:.1f}" font-family="DejaVu Sans" '
                      f'font-size="11">{label}</text>')
    shapes.append(f'<text x="10" y="{height + 62:.0f}" font-family="DejaVu Sans" font-size="12">{args.title}</text>')
    with open(args.svg, "w") as handle:
        handle.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height + 70:.0f}">\n')
        handle.write("\n".join(shapes))
        handle.write("\n</svg>\n")

# ----------------------------------------------------------------------------
# Ends of the nets of one class
# ----------------------------------------------------------------------------
# Each signal of the class that uses the column is listed once with the
# places of its cells and ports, by module or partition pin.
if args.ends:
    def bus(pin):
        return re.sub(r"\[[0-9]+\]", "", pin)

    def where(inst, pin):
        if inst == "PIN":
            x, y, direction = ports[pin]
            edge = "west" if x < 1 else "east" if x > die[2] - 1 else "south" if y < 1 else "north"
            return f"port {bus(pin)} ({edge})"
        master = master_of.get(inst, "")
        if master in block_size:
            return f"{inst}/{bus(pin)}"
        module = inst.split(".")[0] if "." in inst else ("repeater" if inst.startswith("lane_") else "buffer")
        x, y = place[inst]
        band = "south margin" if y < array_y0 else "north margin" if y > array_y1 else f"{y / 1000:.1f} mm"
        side = "ingress" if x < array_x0 else "egress" if x > array_x1 else "array"
        return f"{module} ({side} {band})"

    groups = collections.defaultdict(set)
    for name, kind in net_class.items():
        if kind == args.ends:
            groups[find(name)].add(name)
    summary = collections.Counter()
    for group, members in groups.items():
        ends = set()
        for name in members:
            for inst, pin in nets[name]:
                if inst != "PIN" and (is_filler(master_of.get(inst, "")) or is_repeater(master_of.get(inst, ""))):
                    continue
                ends.add(where(inst, pin))
        summary[" | ".join(sorted(ends))] += 1
    print()
    for ends, count in summary.most_common(40):
        print(f"{count:>5}  {ends}")
