#!/usr/bin/env python3
# ============================================================================
# glitch.py
# Coupled noise bound of routed nets at one corner
# ============================================================================

import argparse
import bisect
import fnmatch
import math
import re
import sys
import time

import numpy

from coupling import CheckError, Library, normal, parse_liberty, read_def, read_lef_size, read_slews
from coupling import regions, select_nets


# ============================================================================
# Liberty
# ============================================================================
NOISE_GROUPS = re.compile(
    r"^\s*(ccsn_\w+|noise_immunity_\w+|propagated_noise_\w+|hyperbolic_noise_\w+|steady_state_current_\w+"
    r"|input_ccb|output_ccb|noise_lut_template|iv_lut_template|propagation_lut_template)\s*\(", re.M)


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")


class DriverLibrary(Library):
    """Output resistance of pins and of output buses with timing of their own."""

    def __init__(self, path):
        text = read_text(path)
        noise = sorted(set(NOISE_GROUPS.findall(text)))
        if noise:
            raise CheckError(f"{path} carries noise data that this check does not use: {' '.join(noise)}")
        super().__init__(path)
        self.buses = {}
        if re.search(r"^\s*bus\s*\(", text, re.M):
            for cell in parse_liberty(path).groups:
                if cell.kind != "cell":
                    continue
                for bus in cell.groups:
                    if bus.kind == "bus" and bus.attrs.get("direction") == "output":
                        self.buses[(cell.args[0], bus.args[0])] = self.pin_resistance(bus)
        self.cells = {cell for cell, _ in self.resistance} | {cell for cell, _ in self.buses}
        # Input capacitance in fF, the least of the pin's values
        self.inputs = {}
        for cell in parse_liberty(path).groups:
            if cell.kind != "cell":
                continue
            for group in cell.groups:
                pins = [group] if group.kind == "pin" else [pin for pin in group.groups if pin.kind == "pin"] \
                    if group.kind == "bus" else []
                for pin in pins:
                    direction = pin.attrs.get("direction", group.attrs.get("direction"))
                    values = [float(pin.attrs[key]) for key in ("capacitance", "rise_capacitance", "fall_capacitance")
                              if key in pin.attrs]
                    if not values and group.kind == "bus":
                        values = [float(group.attrs[key]) for key in ("capacitance",) if key in group.attrs]
                    if direction == "input" and values:
                        self.inputs[(cell.args[0], pin.args[0])] = min(values) * 1e3
                if group.kind == "bus" and group.attrs.get("direction") == "input" and "capacitance" in group.attrs:
                    self.inputs[(cell.args[0], group.args[0])] = float(group.attrs["capacitance"]) * 1e3

    def lookup(self, cell, pin):
        """Resistance in kOhm, None for a pin without timing, KeyError for an unknown pin."""
        value = self.resistance.get((cell, pin))
        if value is None and (cell, pin.split("[")[0]) in self.buses:
            value = self.buses[(cell, pin.split("[")[0])]
        if value is None and (cell, pin) not in self.resistance:
            raise KeyError(f"{cell}/{pin}")
        return value


# ============================================================================
# Technology LEF and extraction rules
# ============================================================================
def read_routing_layers(path):
    """Routing layers in order, with their default widths in um."""
    layers = []
    widths = {}
    name = None
    routing = False
    for line in read_text(path).splitlines():
        words = line.replace(";", " ; ").split()
        if len(words) >= 2 and words[0] == "LAYER":
            name = words[1]
            routing = False
        elif name and words[:2] == ["TYPE", "ROUTING"]:
            routing = True
            layers.append(name)
        elif name and routing and len(words) == 3 and words[0] == "WIDTH" and words[2] == ";":
            widths.setdefault(name, float(words[1]))
        elif words[:2] == ["END", name]:
            name = None
    missing = [layer for layer in layers if layer not in widths]
    if not layers or missing:
        raise CheckError(f"{path}: no routing layers or no width of {' '.join(missing)}")
    return layers, widths


class Rules:
    """Fringe tables of the extraction rules, one list a routing layer."""

    TITLE = "Extraction Rules for OpenRCX"

    def __init__(self, path, layers):
        self.path = path
        self.layers = layers
        self.tables = {layer: [] for layer in layers}
        self.read()
        self.least = {}
        self.coupled_at_least = {}
        self.coupled_to = {}
        self.last = {}
        for layer, tables in self.tables.items():
            if not tables:
                raise CheckError(f"{path}: no OVER or UNDER table of {layer}")
            self.least[layer] = min(rows[0][0] for _, rows in tables)
            self.coupled_at_least[layer] = any(rows[0][1] > 0 for _, rows in tables)
            self.coupled_to[layer] = max([row[0] for _, rows in tables for row in rows if row[1] > 0], default=0.0)
            self.last[layer] = max(rows[-1][0] for _, rows in tables)
        self.cache = {}

    def read(self):
        lines = read_text(self.path).splitlines()
        if not lines or lines[0].strip() != self.TITLE:
            raise CheckError(f"{self.path}: not titled '{self.TITLE}'")
        table = None
        rows = None
        count = 0
        for number, line in enumerate(lines[1:], 2):
            words = line.split()
            text = " ".join(words)
            if not words:
                continue
            if rows is not None:
                if text == "END DIST":
                    if len(rows) != count:
                        raise CheckError(f"{self.path}:{number}: {len(rows)} rows where {count} were announced")
                    if table is not None and rows:
                        self.tables[table[0]].append((table[1], rows))
                    rows = None
                elif len(words) == 4:
                    rows.append(tuple(float(word) for word in words))
                else:
                    raise CheckError(f"{self.path}:{number}: unparsed row '{text}'")
                continue
            match = re.fullmatch(r"Metal (\d+) (OVER \d+ UNDER \d+|OVER \d+|UNDER \d+|DIAGUNDER \d+|RESOVER \d+)", text)
            if match:
                index = int(match.group(1))
                if not 1 <= index <= len(self.layers):
                    raise CheckError(f"{self.path}:{number}: metal {index} is no routing layer of the LEF")
                kind = match.group(2)
                # Diagonal and resistance tables carry no fringe of a side neighbour.
                table = None if kind.startswith(("DIAGUNDER", "RESOVER")) else (self.layers[index - 1], kind)
                continue
            match = re.fullmatch(r"DIST count (\d+) width [-+.\deE]+", text)
            if match:
                count = int(match.group(1))
                rows = []
                continue
            if re.fullmatch(r"Metal \d+ (OVER|UNDER|OVERUNDER|DIAGUNDER|RESOVER)", text):
                continue
            if re.fullmatch(r"WIDTH Table \d+ entries: ?.*", text):
                continue
            match = re.fullmatch(r"LayerCount (\d+)", text)
            if match:
                if int(match.group(1)) != len(self.layers):
                    raise CheckError(f"{self.path}:{number}: {match.group(1)} layers, the LEF has {len(self.layers)}")
                continue
            if re.fullmatch(r"(DIAGMODEL (ON|OFF)|DensityRate .*|DensityModel \d+|END DensityModel \d+)", text):
                continue
            raise CheckError(f"{self.path}:{number}: unparsed line '{text}'")

    def folded(self, layer, spacing):
        """Coupling per um (fF) of a neighbour folded into the fringe, or None where it is not folded."""
        if spacing > self.last[layer] or spacing <= 0:
            return None
        if spacing <= self.least[layer] and self.coupled_at_least[layer]:
            return None
        key = (layer, round(spacing, 4))
        if key not in self.cache:
            largest = 0.0
            for _, rows in self.tables[layer]:
                distances = [row[0] for row in rows]
                fringes = [row[2] for row in rows]
                largest = max(largest, float(numpy.interp(spacing, distances, fringes)) - min(fringes))
            # pF per um to fF per um
            self.cache[key] = largest * 1e3
        return self.cache[key]


# ============================================================================
# Routed DEF
# ============================================================================
class Net:
    def __init__(self, raw):
        self.raw = raw
        self.name = normal(raw)
        self.use = "SIGNAL"
        self.rule = None
        self.pins = []
        self.paths = []


def read_wiring(path):
    """Nets of the DEF with their wire paths (layer, taper flag, points), in um."""
    dbu = None
    rules = {}
    nets = {}
    section = None
    net = None
    rule = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and "MICRONS" in words:
                    dbu = float(words[3])
                elif words[0] in ("NETS", "NONDEFAULTRULES"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "NONDEFAULTRULES":
                if words[0] == "-":
                    rule = rules.setdefault(words[1], {})
                elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
                    rule[words[2]] = float(words[words.index("WIDTH") + 1]) / dbu
                continue
            if words[0] == "-":
                net = Net(words[1])
                nets[net.name] = net
                words = words[2:]
            if net is None:
                raise CheckError(f"{path}:{number}: wire outside a net")
            parse_net_words(net, words, dbu, path, number)
            if line.rstrip().endswith(";"):
                net = None
    if dbu is None or not nets:
        raise CheckError(f"{path}: no units or no nets")
    for net in nets.values():
        if net.rule is not None and net.rule not in rules:
            raise CheckError(f"{path}: net {net.name} names the unknown rule {net.rule}")
    return nets, rules


def parse_net_words(net, words, dbu, path, number):
    index = 0
    routed = bool(net.paths)
    while index < len(words):
        word = words[index]
        if word == "(" and not routed:
            close = words.index(")", index)
            net.pins.append(tuple(words[index + 1:close]))
            index = close + 1
        elif word == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            if keyword == "USE":
                net.use = words[index + 2]
                index += 3
            elif keyword == "NONDEFAULTRULE":
                net.rule = words[index + 2]
                index += 3
            elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                routed = True
                index = parse_path(net, words, index + 2, dbu, path, number)
            elif keyword in ("SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "STYLE"):
                index += 3
            else:
                raise CheckError(f"{path}:{number}: unparsed net attribute + {keyword}")
        elif word == "NEW" and routed:
            index = parse_path(net, words, index + 1, dbu, path, number)
        elif word == ";":
            index += 1
        else:
            raise CheckError(f"{path}:{number}: unparsed word '{word}' in net {net.name}")


def parse_path(net, words, index, dbu, path, number):
    """One routed path from its layer on; returns the index after it."""
    layer = words[index]
    index += 1
    taper = False
    points = []
    previous = None
    while index < len(words) and words[index] not in ("NEW", "+", ";"):
        word = words[index]
        if word == "TAPER":
            taper = True
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "RECT":
            index = words.index(")", index) + 1
        elif word == "VIRTUAL":
            close = words.index(")", index)
            inner = words[index + 2:close]
            previous = resolve_point(inner, previous, dbu, path, number)
            points.append(None)
            points.append(previous)
            index = close + 1
        elif word == "(":
            close = words.index(")", index)
            inner = words[index + 1:close]
            if len(inner) not in (2, 3):
                raise CheckError(f"{path}:{number}: unparsed point ( {' '.join(inner)} )")
            previous = resolve_point(inner, previous, dbu, path, number)
            points.append(previous)
            index = close + 1
        else:
            # via name or orientation
            index += 1
    net.paths.append((layer, taper, points))
    return index


def resolve_point(inner, previous, dbu, path, number):
    if previous is None and "*" in inner[:2]:
        raise CheckError(f"{path}:{number}: '*' with no point before it")
    x = previous[0] if inner[0] == "*" else float(inner[0]) / dbu
    y = previous[1] if inner[1] == "*" else float(inner[1]) / dbu
    return (x, y)


def net_segments(net, rules, widths):
    """Straight wires of a net as (layer, axis, track, low, high, half width)."""
    segments = []
    rule = rules.get(net.rule, {}) if net.rule else {}
    for layer, taper, points in net.paths:
        if layer not in widths:
            raise CheckError(f"net {net.name}: wire on {layer}, which is no routing layer")
        half = (widths[layer] if taper else rule.get(layer, widths[layer])) / 2
        for first, second in zip(points, points[1:]):
            if first is None or second is None or first == second:
                continue
            if first[1] == second[1]:
                segments.append((layer, 0, first[1], min(first[0], second[0]) - half,
                                 max(first[0], second[0]) + half, half))
            elif first[0] == second[0]:
                segments.append((layer, 1, first[0], min(first[1], second[1]) - half,
                                 max(first[1], second[1]) + half, half))
            else:
                raise CheckError(f"net {net.name}: diagonal wire from {first} to {second}")
    return segments


# ============================================================================
# Parallel neighbours
# ============================================================================
class Neighbours:
    """Wires bucketed by layer, direction and track for the side-neighbour search."""

    def __init__(self, segments, rules):
        self.rules = rules
        self.buckets = {}
        self.widest = {}
        for net, own in segments.items():
            for layer, axis, track, low, high, half in own:
                key = (layer, axis)
                self.buckets.setdefault(key, {}).setdefault(track, []).append((low, high, half, net))
                self.widest[key] = max(self.widest.get(key, 0.0), half)
        self.tracks = {}
        for key, tracks in self.buckets.items():
            for track, wires in tracks.items():
                wires.sort()
                longest = max(high - low for low, high, _, _ in wires)
                tracks[track] = ([wire[0] for wire in wires], wires, longest)
            self.tracks[key] = sorted(tracks)

    def of(self, net, own, quiet):
        """Coupled length (um) and folded coupling (fF) to each other net beside the given wires.

        A wire screens the wires behind it on the same side over its own
        length, so each stretch of a victim wire couples only to the nearest
        wire on each side. Wires of the victim net screen too.
        """
        length = {}
        folded = {}
        for layer, axis, track, low, high, half in own:
            key = (layer, axis)
            if key not in self.buckets:
                continue
            reach = half + self.widest[key] + self.rules.last[layer]
            tracks = self.tracks[key]
            start = bisect.bisect_left(tracks, track - reach)
            stop = bisect.bisect_right(tracks, track + reach)
            sides = {1: [], -1: []}
            for other in tracks[start:stop]:
                if other == track:
                    continue
                lows, wires, longest = self.buckets[key][other]
                first = bisect.bisect_left(lows, low - longest)
                last = bisect.bisect_right(lows, high)
                for other_low, other_high, other_half, aggressor in wires[first:last]:
                    if min(high, other_high) - max(low, other_low) <= 0:
                        continue
                    spacing = abs(other - track) - half - other_half
                    sides[1 if other > track else -1].append((spacing, other_low, other_high, aggressor))
            for wires in sides.values():
                covered = []
                for spacing, other_low, other_high, aggressor in sorted(wires):
                    lo, hi = max(low, other_low), min(high, other_high)
                    visible = uncovered(lo, hi, covered)
                    covered = merge(covered, lo, hi)
                    if visible <= 0 or aggressor == net or aggressor in quiet:
                        continue
                    if spacing <= 0 or spacing > self.rules.last[layer]:
                        continue
                    length[aggressor] = length.get(aggressor, 0.0) + visible
                    per_um = self.rules.folded(layer, round(spacing, 4))
                    if per_um:
                        folded[aggressor] = folded.get(aggressor, 0.0) + visible * per_um
        return length, folded


def uncovered(low, high, covered):
    """Length of [low, high] outside the sorted, disjoint intervals."""
    free = high - low
    for start, end in covered:
        free -= max(0.0, min(high, end) - max(low, start))
    return free


def merge(covered, low, high):
    """The intervals with [low, high] added, sorted and disjoint."""
    result = []
    for start, end in sorted(covered + [(low, high)]):
        if result and start <= result[-1][1]:
            result[-1] = (result[-1][0], max(result[-1][1], end))
        else:
            result.append((start, end))
    return result


# ============================================================================
# SPEF
# ============================================================================
class Parasitic:
    def __init__(self, name):
        self.name = name
        self.conns = []
        self.ground = {}
        self.resistors = []


class Extraction:
    HEADERS = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
    FIELDS = {"*C": 2, "*L": 1, "*S": 2, "*D": 1}

    def __init__(self, path):
        self.path = path
        self.names = {}
        self.nets = {}
        self.net_of_index = {}
        self.pin_net = {}
        self.pairs = {}
        self.read()

    def read(self):
        try:
            file = open(self.path)
        except OSError as error:
            raise CheckError(f"{self.path}: {error.strerror}")
        unit = None
        section = None
        net = None
        listed = {}
        with file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                head = words[0]
                where = f"{self.path}:{number}"
                if net is None:
                    if head == "*C_UNIT":
                        scale = {"PF": 1e3, "FF": 1.0}.get(words[2].upper())
                        if scale is None:
                            raise CheckError(f"{where}: capacitance unit {words[2]}")
                        unit = float(words[1]) * scale
                    elif head == "*R_UNIT" and (words[2].upper() != "OHM" or float(words[1]) != 1):
                        raise CheckError(f"{where}: resistance unit {words[1]} {words[2]}")
                    elif head == "*DELIMITER" and words[1] != ":":
                        raise CheckError(f"{where}: pin delimiter {words[1]}")
                    elif head in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                        section = head
                    elif head == "*D_NET" and len(words) == 3:
                        if unit is None:
                            raise CheckError(f"{self.path}: no *C_UNIT before the nets")
                        name = normal(self.names.get(words[1], words[1]))
                        net = Parasitic(name)
                        self.nets[name] = net
                        self.net_of_index[words[1]] = name
                        section = None
                        listed = {}
                    elif head in self.HEADERS:
                        continue
                    elif section == "*NAME_MAP" and head.startswith("*") and len(words) == 2:
                        self.names[head] = words[1]
                    elif section in ("*PORTS", "*POWER_NETS", "*GROUND_NETS") and not head.startswith("*"):
                        continue
                    else:
                        raise CheckError(f"{where}: unparsed line outside a net")
                elif head in ("*CONN", "*CAP", "*RES"):
                    section = head
                elif head == "*END":
                    for pair, value in listed.items():
                        self.pairs[pair] = max(self.pairs.get(pair, 0.0), value)
                    net = None
                    section = None
                elif section == "*CONN" and head in ("*I", "*P") and len(words) >= 3:
                    fields = self.conn_fields(words[3:], where)
                    node = words[1]
                    net.conns.append((head, node, words[2], fields.get("*D")))
                    self.pin_net[node] = net.name
                    if head == "*P":
                        self.pin_net[normal(self.names.get(node, node))] = net.name
                elif section == "*CAP" and len(words) == 3:
                    net.ground[words[1]] = net.ground.get(words[1], 0.0) + float(words[2]) * unit
                elif section == "*CAP" and len(words) == 4:
                    value = float(words[3]) * unit
                    if value > 0:
                        # Each coupling is listed under both of its nets.
                        pair = tuple(sorted(words[1:3]))
                        listed[pair] = listed.get(pair, 0.0) + value
                elif section == "*RES" and len(words) == 4:
                    net.resistors.append((words[1], words[2], float(words[3])))
                else:
                    raise CheckError(f"{where}: unparsed line in {section or 'the header'} of {net.name}")
        if net is not None:
            raise CheckError(f"{self.path}: net {net.name} has no *END")
        if not self.nets:
            raise CheckError(f"{self.path}: no nets")

    def conn_fields(self, words, where):
        fields = {}
        index = 0
        while index < len(words):
            size = self.FIELDS.get(words[index])
            if size is None or index + size > len(words) - 1:
                raise CheckError(f"{where}: unparsed connection field {words[index]}")
            fields[words[index]] = words[index + 1] if size == 1 else words[index + 1:index + 1 + size]
            index += 1 + size
        return fields

    def node_net(self, node):
        if node in self.pin_net:
            return self.pin_net[node]
        prefix = node.split(":")[0]
        if prefix in self.net_of_index:
            return self.net_of_index[prefix]
        name = normal(self.names.get(prefix, prefix))
        if name in self.nets:
            return name
        raise CheckError(f"{self.path}: coupling node {node} belongs to no net")

    def node_name(self, node):
        prefix, _, pin = node.partition(":")
        name = normal(self.names.get(prefix, prefix))
        return f"{name}/{pin}" if pin else name

    def couplings(self):
        """Coupling capacitors of each net as (own node, other net, fF, node pair)."""
        found = {}
        for (first, second), value in self.pairs.items():
            nets = (self.node_net(first), self.node_net(second))
            if nets[0] == nets[1]:
                continue
            found.setdefault(nets[0], []).append((first, nets[1], value, (first, second)))
            found.setdefault(nets[1], []).append((second, nets[0], value, (first, second)))
        return found


# ============================================================================
# Holding drivers
# ============================================================================
class Drivers:
    def __init__(self, libraries, port_drivers, tie_prefix, diode_prefix):
        self.libraries = libraries
        self.port_drivers = port_drivers
        self.tie_prefix = tie_prefix
        self.diode_prefix = diode_prefix

    def resistance(self, cell, pin):
        for library in self.libraries:
            if cell in library.cells:
                try:
                    return library.lookup(cell, pin)
                except KeyError:
                    break
        raise CheckError(f"unknown driver cell {cell}/{pin}")

    def port(self, name):
        for pattern, cell, pin in self.port_drivers:
            if fnmatch.fnmatchcase(name, pattern):
                return cell, pin
        raise CheckError(f"no driving cell given for input port {name}")

    def input_capacitance(self, net):
        """Receiving pins' capacitance in fF by node; pins of unknown cells count none."""
        found = {}
        for kind, node, direction, cell in net.conns:
            if kind != "*I" or direction != "I" or not cell:
                continue
            pin = node.split(":", 1)[1]
            for library in self.libraries:
                value = library.inputs.get((cell, pin), library.inputs.get((cell, pin.split("[")[0])))
                if value is not None:
                    found[node] = found.get(node, 0.0) + value
                    break
        return found

    def of(self, extraction, net):
        """Driver nodes with their holding resistance in kOhm, load nodes, and whether ties alone drive."""
        drivers = []
        loads = []
        ties = 0
        for kind, node, direction, cell in net.conns:
            if direction not in ("I", "O", "B"):
                raise CheckError(f"{extraction.path}: pin {node} of {net.name} has direction {direction}")
            drives = (kind == "*I" and direction in ("O", "B")) or (kind == "*P" and direction in ("I", "B"))
            receives = (kind == "*I" and direction in ("I", "B")) or (kind == "*P" and direction in ("O", "B"))
            if drives:
                if kind == "*P":
                    cell, pin = self.port(extraction.node_name(node))
                    label = f"port {extraction.node_name(node)} ({cell}/{pin})"
                else:
                    if cell is None:
                        raise CheckError(f"{extraction.path}: driver {node} of {net.name} names no cell")
                    pin = node.split(":", 1)[1]
                    label = f"{extraction.node_name(node)} ({cell}/{pin})"
                if cell.startswith(self.tie_prefix):
                    ties += 1
                    continue
                ohms = self.resistance(cell, pin)
                if ohms is None:
                    raise CheckError(f"driver {cell}/{pin} of {net.name} has no transition table")
                drivers.append((node, ohms, label))
            if receives and not (cell and cell.startswith(self.diode_prefix)):
                loads.append(node)
        return drivers, loads, ties > 0 and not drivers


# ============================================================================
# Devgan bound
# ============================================================================
def devgan_bound(net, drivers, loads, coupled, folded, slope):
    """Peak load voltage over VDD with every aggressor at its steepest edge.

    The SPEF's capacitors inject at their own nodes. The folded neighbours
    have no node, so each load takes their current at its own node, which no
    other place of injection can exceed (a transfer resistance is never above
    the driving-point resistance at either end).
    """
    merged = {}

    def root(node):
        while merged.get(node, node) != node:
            node = merged[node]
        return node

    for first, second, ohms in net.resistors:
        if ohms <= 0:
            a, b = root(first), root(second)
            if a != b:
                merged[a] = b
    nodes = {}
    for node in [conn[1] for conn in net.conns] + list(net.ground) + [entry[0] for entry in coupled] + \
            [node for resistor in net.resistors for node in resistor[:2]]:
        nodes.setdefault(root(node), len(nodes))
    size = len(nodes)
    conductance = numpy.zeros((size, size))
    for first, second, ohms in net.resistors:
        if ohms <= 0:
            continue
        a, b = nodes[root(first)], nodes[root(second)]
        if a == b:
            continue
        value = 1e3 / ohms
        conductance[a, a] += value
        conductance[b, b] += value
        conductance[a, b] -= value
        conductance[b, a] -= value
    for node, hold, _ in drivers:
        index = nodes[root(node)]
        conductance[index, index] += 1.0 / hold

    # Every node must reach a driver through wire, or the network floats.
    reached = set(nodes[root(node)] for node, _, _ in drivers)
    frontier = list(reached)
    while frontier:
        index = frontier.pop()
        for other in numpy.nonzero(conductance[index])[0]:
            if other not in reached:
                reached.add(int(other))
                frontier.append(int(other))
    if len(reached) != size:
        loose = [node for node, index in nodes.items() if index not in reached]
        raise CheckError(f"{net.name}: {len(loose)} nodes joined to no driver, such as {loose[0]}")

    # kOhm * fF / ns gives thousandths of VDD.
    current = numpy.zeros(size)
    for node, aggressor, value, _ in coupled:
        current[nodes[root(node)]] += value * slope[aggressor]
    load_index = sorted({nodes[root(node)] for node in loads})
    right = numpy.zeros((size, 1 + len(load_index)))
    right[:, 0] = current
    for column, index in enumerate(load_index, 1):
        right[index, column] = 1.0
    solution = numpy.linalg.solve(conductance, right)
    voltage = solution[:, 0]
    driving = numpy.array([solution[index, column] for column, index in enumerate(load_index, 1)])
    folded_current = sum(value * slope[aggressor] for aggressor, value in folded.items())
    bounds = (voltage[load_index] + folded_current * driving) * 1e-3
    worst = int(numpy.argmax(bounds))

    # Share of each aggressor at the worst load
    transfer = solution[:, 1 + worst]
    shares = {}
    largest = (0.0, None)
    for node, aggressor, value, pair in coupled:
        part = transfer[nodes[root(node)]] * value * slope[aggressor] * 1e-3
        shares[aggressor] = shares.get(aggressor, 0.0) + part
        if part > largest[0]:
            largest = (part, pair)
    for aggressor, value in folded.items():
        shares[aggressor] = shares.get(aggressor, 0.0) + driving[worst] * value * slope[aggressor] * 1e-3
    return {
        "bound": float(bounds[worst]),
        "alone": float(numpy.max(voltage[load_index])) * 1e-3,
        "folded_part": float(folded_current * driving[worst]) * 1e-3,
        "load": [node for node in loads if nodes[root(node)] == load_index[worst]][0],
        "shares": shares,
        "largest": largest,
        "driving": driving,
        "voltage": voltage[load_index] * 1e-3,
    }


# ============================================================================
# Windowed step-response bound
# ============================================================================
# Most steps of the running integrals of one net
GRID_LIMIT = 20000


def windowed_bound(net, drivers, loads, coupled, own, folded, slope, pins):
    """Peak load voltage over VDD for aggressor edges of bounded slope.

    The victim is its SPEF network with every capacitor at its node (ground,
    and each coupling to an aggressor that a source holds), held through the
    drivers' resistances. A step of one aggressor leaves the response
    g(t) = Phi exp(-Lambda t) Phi' c at every node, which is never negative,
    because the network is passive and its matrix an M-matrix. An aggressor
    edge of swing VDD and slope at most S gives at most S times the largest
    integral of g over a window of length VDD / S, so each aggressor's window
    integral over its own edge length bounds its part whatever the edge's
    shape and time, and the parts add. The windows start on a grid and are
    one grid step longer than the edge, so that every window of the edge's
    length lies inside one of them.
    """
    merged = {}

    def root(node):
        while merged.get(node, node) != node:
            node = merged[node]
        return node

    for first, second, ohms in net.resistors:
        if ohms <= 0:
            a, b = root(first), root(second)
            if a != b:
                merged[a] = b
    nodes = {}
    for node in [conn[1] for conn in net.conns] + list(net.ground) + [entry[0] for entry in coupled] + \
            [node for resistor in net.resistors for node in resistor[:2]]:
        nodes.setdefault(root(node), len(nodes))
    size = len(nodes)

    # kOhm and fF, so that time is in ps
    conductance = numpy.zeros((size, size))
    for first, second, ohms in net.resistors:
        if ohms <= 0:
            continue
        a, b = nodes[root(first)], nodes[root(second)]
        if a == b:
            continue
        value = 1e3 / ohms
        conductance[a, a] += value
        conductance[b, b] += value
        conductance[a, b] -= value
        conductance[b, a] -= value
    for node, hold, _ in drivers:
        index = nodes[root(node)]
        conductance[index, index] += 1.0 / hold
    capacitance = numpy.full(size, 1e-6)
    for node, value in net.ground.items():
        capacitance[nodes[root(node)]] += value
    for node, _, value, _ in coupled:
        capacitance[nodes[root(node)]] += value
    for node, value in pins.items():
        capacitance[nodes[root(node)]] += value

    scale = 1.0 / numpy.sqrt(capacitance)
    rates, vectors = numpy.linalg.eigh(conductance * scale[:, None] * scale[None, :])
    if rates[0] <= 0:
        raise CheckError(f"{net.name}: the network is not held by a driver")
    modes = vectors * scale[:, None]
    load_index = sorted({nodes[root(node)] for node in loads})
    at_loads = modes[load_index, :]

    # Running integral of each mode on a uniform grid of an eighth of the
    # fastest edge, up to eight of the slowest time constants; a window that
    # runs past the grid takes the whole tail.
    edges = [1e3 / slope[aggressor] for aggressor in {entry[1] for entry in own} | set(folded) if slope[aggressor] > 0]
    if not edges:
        return {"bound": 0.0, "alone": 0.0, "folded_part": 0.0, "load": loads[0], "shares": {}, "largest": (0.0, None)}
    step = min(edges) / 8
    horizon = 8.0 / rates[0]
    count = int(min(math.ceil(horizon / step), GRID_LIMIT))
    step = max(step, horizon / count)
    times = numpy.arange(count + 1) * step
    running = -numpy.expm1(-numpy.outer(times, rates)) / rates[None, :]
    total = 1.0 / rates

    def largest_window(cumulative, whole, length):
        """Largest integral over a window of the given length, from running integrals."""
        width = int(math.ceil(length / step)) + 1
        if width <= count:
            inside = (cumulative[width:] - cumulative[:-width]).max(axis=0)
        else:
            inside = numpy.zeros(cumulative.shape[1:])
        tail = (whole[None, ...] - cumulative[max(0, count + 1 - width):]).max(axis=0)
        return numpy.maximum(inside, tail)

    # Aggressors of the SPEF
    by_aggressor = {}
    for node, aggressor, value, pair in own:
        by_aggressor.setdefault(aggressor, []).append((nodes[root(node)], value, pair))
    names = sorted(by_aggressor)
    parts = numpy.zeros((len(names), len(load_index)))
    for row, aggressor in enumerate(names):
        if slope[aggressor] <= 0:
            continue
        length = 1e3 / slope[aggressor]
        charge = numpy.zeros(size)
        for index, value, _ in by_aggressor[aggressor]:
            charge[index] += value
        amplitude = (modes.T @ charge)[:, None] * at_loads.T
        parts[row] = largest_window(running @ amplitude, total @ amplitude, length) / length
    spef_voltage = parts.sum(axis=0) if names else numpy.zeros(len(load_index))

    # Folded neighbours. The extraction booked a folded neighbour's part into
    # the ground capacitance of the nodes along the wire beside it, so no
    # node holds more of it than its ground capacitance, and the folded
    # neighbours together no more than the net's ground capacitance. All folded
    # neighbours draw on that capacitance together, at the fastest of their
    # edges, and each load takes the worst placement: the nodes that answer
    # it most are filled first. Their parts are shared out by charge.
    ground = numpy.zeros(size)
    for node, value in net.ground.items():
        ground[nodes[root(node)]] += value
    folded_names = sorted(aggressor for aggressor, value in folded.items() if value > 0 and slope[aggressor] > 0)
    folded_parts = numpy.zeros((len(folded_names), len(load_index)))
    if folded_names:
        length = min(1e3 / slope[aggressor] for aggressor in folded_names)
        width = int(math.ceil(length / step)) + 1
        cumulative = numpy.einsum("tm,im,jm->tij", running, modes, at_loads)
        whole = numpy.einsum("m,im,jm->ij", total, modes, at_loads)
        # Window integrals of a unit charge at each node, seen at each load,
        # for every window start of the grid, the tail among them
        if width <= count:
            rate = cumulative[width:] - cumulative[:-width]
        else:
            rate = numpy.zeros((0,) + whole.shape)
        rate = numpy.concatenate((rate, whole[None, ...] - cumulative[max(0, count + 1 - width):])) / length
        charge = min(sum(folded[aggressor] for aggressor in folded_names), ground.sum())
        weights = numpy.array([folded[aggressor] for aggressor in folded_names])
        weights = weights / weights.sum()
        # Greedy fill of each window and load, the best nodes first
        order = numpy.argsort(-rate, axis=1)
        ranked = numpy.take_along_axis(rate, order, axis=1)
        room = ground[order]
        before = numpy.cumsum(room, axis=1) - room
        placed = numpy.clip(charge - before, 0.0, room)
        part = (placed * ranked).sum(axis=1).max(axis=0)
        folded_parts = weights[:, None] * part[None, :]
    folded_voltage = folded_parts.sum(axis=0) if folded_names else numpy.zeros(len(load_index))

    bounds = spef_voltage + folded_voltage
    worst_load = int(numpy.argmax(bounds))
    shares = {}
    for row, aggressor in enumerate(names):
        shares[aggressor] = shares.get(aggressor, 0.0) + float(parts[row, worst_load])
    for row, aggressor in enumerate(folded_names):
        shares[aggressor] = shares.get(aggressor, 0.0) + float(folded_parts[row, worst_load])
    # The largest single capacitor's part of the bound at the worst load,
    # as its share of its aggressor's capacitance
    largest = (0.0, None)
    for row, aggressor in enumerate(names):
        total = sum(value for _, value, _ in by_aggressor[aggressor])
        for _, value, pair in by_aggressor[aggressor]:
            part = float(parts[row, worst_load]) * value / total if total > 0 else 0.0
            if part > largest[0]:
                largest = (part, pair)
    return {
        "bound": float(bounds[worst_load]),
        "alone": float(numpy.max(spef_voltage)),
        "folded_part": float(folded_voltage[worst_load]),
        "load": [node for node in loads if nodes[root(node)] == load_index[worst_load]][0],
        "shares": shares,
        "largest": largest,
    }


# ============================================================================
# Check
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Coupled noise bound of routed nets at one corner")
    parser.add_argument("--level", choices=("top", "part"), required=True)
    parser.add_argument("--corner", required=True, help="corner name for the report")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="sign-off extraction of the corner")
    parser.add_argument("--slews", required=True, help="driver slews of a session at the corner")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty of the corner (repeatable)")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--rules", required=True, help="extraction rules of the kit")
    parser.add_argument("--lef", help="partition LEF, top only")
    parser.add_argument("--part-cell", default="trm_part")
    parser.add_argument("--port-driver", action="append",
                        help="PATTERN=CELL/PIN driving cell of matching input ports, first match wins")
    parser.add_argument("--tie-prefix", default="sg13g2_tie", help="cells whose nets never switch")
    parser.add_argument("--diode-prefix", default="sg13g2_antenna", help="cells that receive no signal")
    parser.add_argument("--limit", type=float, default=0.30, help="noise limit as a share of VDD")
    parser.add_argument("--listed", type=float, default=0.10, help="share of the limit above which nets are listed")
    parser.add_argument("--stub", type=float, default=2.0, help="longest pin stub inside a fence, um")
    parser.add_argument("--net", action="append", help="check only this net (repeatable)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--plant-spef", nargs=2, metavar=("SPEF", "VICTIM_FILE"),
                        help="write a SPEF copy with one coupling of a passing victim raised over the limit")
    parser.add_argument("--plant-def", nargs=2, metavar=("DEF", "VICTIM_FILE"),
                        help="write a DEF copy with a lane beside a passing victim at a folded spacing")
    args = parser.parse_args()

    try:
        run(args)
    except CheckError as error:
        print(f"GLITCH CHECK FAILED: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"GLITCH CHECK FAILED: {type(error).__name__}: {error}")
        sys.exit(1)


def parse_port_drivers(values):
    found = []
    for value in values or ["clk_*=sg13g2_buf_8/X", "*=sg13g2_buf_2/X"]:
        match = re.fullmatch(r"([^=]+)=([^/]+)/(\S+)", value)
        if not match:
            raise CheckError(f"port driver {value} is not PATTERN=CELL/PIN")
        found.append(match.groups())
    return found


def run(args):
    start = time.time()
    if args.level == "top" and not args.lef:
        raise CheckError("the top needs --lef with the partition view")

    # Libraries of the corner
    libraries = [DriverLibrary(path) for path in args.liberty]
    vdd = libraries[0].voltage
    if not vdd > 0:
        raise CheckError(f"{args.liberty[0]}: no nom_voltage")
    for library in libraries[1:]:
        if abs(library.voltage - vdd) > 1e-6:
            raise CheckError(f"{library.path}: nom_voltage {library.voltage} differs from {vdd}")
    drivers = Drivers(libraries, parse_port_drivers(args.port_driver), args.tie_prefix, args.diode_prefix)
    for pattern, cell, pin in drivers.port_drivers:
        drivers.resistance(cell, pin)
    # Slews of SRAM outputs are measured between other thresholds. The larger
    # log factor is taken for every aggressor, which overstates those edges.
    log_span = max(library.log_span for library in libraries)
    thresholds = max(libraries, key=lambda library: library.log_span).thresholds

    # Layout and rules
    layers, widths = read_routing_layers(args.tech_lef)
    rules = Rules(args.rules, layers)
    wiring, wire_rules = read_wiring(args.def_path)
    routed = {name for name, net in wiring.items() if net.paths and net.use not in ("POWER", "GROUND")}
    if args.level == "top":
        size = read_lef_size(args.lef, args.part_cell)
        die, parts, wires = read_def(args.def_path, args.part_cell, size)
        areas = regions(die, parts)
        places = {net: kind for net, (kind, _, _) in select_nets(wires, areas, args.stub).items()}
    else:
        places = {}
        for name in routed:
            net = wiring[name]
            place = net.use.lower()
            if any(pin[0] == "PIN" for pin in net.pins):
                place += " port"
            places[name] = place
    if not places:
        raise CheckError(f"{args.def_path}: no victim nets")

    # Parasitics and slews
    extraction = Extraction(args.spef)
    if not extraction.pairs:
        raise CheckError(f"{args.spef} has no coupling capacitances")
    missing = sorted(net for net in routed if net not in extraction.nets)
    if missing:
        raise CheckError(f"{len(missing)} routed nets of the DEF missing from {args.spef}: {' '.join(missing[:5])}")
    coupled = extraction.couplings()
    slews = read_slews(args.slews)
    fastest = min(slews.values())
    if not fastest > 0:
        raise CheckError(f"{args.slews}: a slew of {fastest} ns")
    quiet = set()
    holding = {}
    skipped = {"tie": [], "no driver": [], "no load": []}
    for name, net in extraction.nets.items():
        found, loads, tied = drivers.of(extraction, net)
        if tied:
            quiet.add(name)
        holding[name] = (found, loads, tied)
    # Steepest aggressor slope in VDD per ns
    slope = {name: 0.0 if name in quiet else log_span / slews.get(name, fastest) for name in extraction.nets}

    # Victims
    victims = sorted(places)
    if args.net:
        unknown = [net for net in args.net if normal(net) not in places]
        if unknown:
            raise CheckError(f"not among the victims: {' '.join(unknown)}")
        victims = sorted({normal(net) for net in args.net})
    segments = {name: net_segments(wiring[name], wire_rules, widths) for name in routed}
    neighbours = Neighbours(segments, rules)

    rows = []
    folded_pairs = 0
    for name in victims:
        if name not in extraction.nets:
            raise CheckError(f"victim {name} missing from {args.spef}")
        found, loads, tied = holding[name]
        if tied:
            skipped["tie"].append(name)
            continue
        if not found:
            skipped["no driver"].append(name)
            continue
        if not loads:
            skipped["no load"].append(name)
            continue
        own = [entry for entry in coupled.get(name, []) if entry[1] not in quiet]
        length, folded = neighbours.of(name, segments.get(name, []), quiet)
        folded_pairs += len(folded)
        result = windowed_bound(extraction.nets[name], found, loads, coupled.get(name, []), own, folded, slope,
                                drivers.input_capacitance(extraction.nets[name]))
        devgan = devgan_bound(extraction.nets[name], found, loads, own, folded, slope)
        result["driving"] = devgan["driving"]
        result["voltage"] = devgan["voltage"]
        result["devgan"] = devgan["bound"]
        shares = result["shares"]
        worst = max(shares, key=shares.get) if shares else "-"
        hold = max(found, key=lambda driver: driver[1])
        rows.append({
            "net": name, "place": places[name], "bound": result["bound"],
            "worst": worst, "share": shares.get(worst, 0.0) / result["bound"] if result["bound"] > 0 else 0.0,
            "length": length.get(worst, 0.0), "spef": sum(entry[2] for entry in own),
            "folded": sum(folded.values()), "driver": hold[2], "hold": hold[1],
            "load": extraction.node_name(result["load"]), "alone": result["alone"],
            "folded_part": result["folded_part"], "result": result, "own": own,
        })
    if not rows:
        raise CheckError("no victim was checked")
    rows.sort(key=lambda row: (-row["bound"], row["net"]))
    elapsed = time.time() - start

    if args.plant_spef:
        plant_spef(args, rows, extraction)
        return
    if args.plant_def:
        plant_def(args, rows, wiring, wire_rules, widths, rules, slope)
        return
    write_report(args, rows, skipped, vdd, fastest, log_span, thresholds, libraries, rules, folded_pairs, elapsed)


# ============================================================================
# Planted faults
# ============================================================================
def passing(rows, limit):
    return [row for row in rows if row["bound"] <= limit and row["bound"] > 0]


def plant_spef(args, rows, extraction):
    # The passing victim nearest the limit has the capacitor with the largest
    # share at its worst load scaled until that load sees half the limit again.
    candidates = [row for row in passing(rows, args.limit) if row["result"]["largest"][1] is not None]
    if not candidates:
        raise CheckError("no passing victim with a coupling capacitor to raise")
    victim = candidates[0]
    share, pair = victim["result"]["largest"]
    # The bound grows more slowly than the capacitor, whose own charge also
    # slows the victim, so the capacitor is raised three times what a linear
    # share would need.
    factor = math.ceil(1.0 + 3.0 * (1.5 * args.limit - victim["bound"]) / share)
    changed = 0
    with open(args.spef) as reader, open(args.plant_spef[0], "w") as writer:
        for line in reader:
            words = line.split()
            if len(words) == 4 and tuple(sorted(words[1:3])) == pair:
                line = f"{words[0]} {words[1]} {words[2]} {float(words[3]) * factor:g}\n"
                changed += 1
            writer.write(line)
    if not changed:
        raise CheckError(f"{args.spef}: coupling {pair[0]} {pair[1]} not found")
    with open(args.plant_spef[1], "w") as file:
        file.write(victim["net"] + "\n")
    print(f"glitch: coupling {pair[0]} - {pair[1]} of {victim['net']} ({extraction.pairs[pair]:.3f} fF, "
          f"bound {victim['bound']:.3f}) scaled {factor} times into {args.plant_spef[0]}")


def plant_def(args, rows, wiring, wire_rules, widths, rules, slope):
    # A lane of a fast aggressor is laid beside the longest straight wire of a
    # passing victim, at twice the least spacing, where the rules fold the
    # neighbour into the fringe. The victim whose estimate rises most is taken.
    best = None
    for row in passing(rows, args.limit):
        net = wiring[row["net"]]
        aggressor = row["worst"] if row["worst"] != "-" and slope.get(row["worst"], 0) > 0 else None
        if aggressor is None or aggressor not in wiring or not wiring[aggressor].paths:
            continue
        for layer, axis, track, low, high, half in net_segments(net, wire_rules, widths):
            spacing = 2 * rules.least[layer]
            per_um = rules.folded(layer, spacing)
            if not per_um or spacing <= rules.coupled_to[layer]:
                continue
            result = row["result"]
            added = per_um * (high - low) * slope[aggressor] * result["driving"] * 1e-3
            estimate = float(numpy.max(result["voltage"] + added))
            if best is None or estimate > best[0]:
                best = (estimate, row, aggressor, layer, axis, track, low + half, high - half, half, spacing)
    if best is None or best[0] <= args.limit:
        raise CheckError("no passing victim can be taken over the limit by a folded lane")
    estimate, row, aggressor, layer, axis, track, low, high, half, spacing = best

    # The lane runs the whole straight wire.
    rule = wire_rules.get(wiring[aggressor].rule, {}) if wiring[aggressor].rule else {}
    other_half = rule.get(layer, widths[layer]) / 2
    lane = track + half + spacing + other_half
    dbu = def_units(args.def_path)
    first, second = (low, lane), (high, lane)
    if axis == 1:
        first, second = (lane, low), (lane, high)
    new = (f"NEW {layer} ( {round(first[0] * dbu)} {round(first[1] * dbu)} ) "
           f"( {round(second[0] * dbu)} {round(second[1] * dbu)} )")
    target = wiring[aggressor].raw
    inside = False
    done = False
    with open(args.def_path) as reader, open(args.plant_def[0], "w") as writer:
        for line in reader:
            words = line.split()
            if words[:2] == ["-", target]:
                inside = True
            if inside and line.rstrip().endswith(";"):
                line = line.rstrip()[:-1].rstrip() + f"\n      {new} ;\n"
                inside = False
                done = True
            writer.write(line)
    if not done:
        raise CheckError(f"{args.def_path}: net {target} not found")
    with open(args.plant_def[1], "w") as file:
        file.write(row["net"] + "\n")
    print(f"glitch: {aggressor} laid on {layer} at {spacing:.2f} um beside {row['net']} for {high - low:.1f} um "
          f"(bound {row['bound']:.3f}, estimate {estimate:.3f}) into {args.plant_def[0]}")


def def_units(path):
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["UNITS"] and "MICRONS" in words:
                return float(words[3])
    raise CheckError(f"{path}: no units")


# ============================================================================
# Report
# ============================================================================
def write_report(args, rows, skipped, vdd, fastest, log_span, thresholds, libraries, rules, folded_pairs, elapsed):
    limit = args.limit
    failing = [row for row in rows if row["bound"] > limit]
    listed = [row for row in rows if row["bound"] > args.listed * limit]
    worst = rows[0]
    lower, upper = thresholds
    places = {}
    for row in rows:
        places[row["place"]] = places.get(row["place"], 0) + 1
    lasts = sorted({(rules.least[layer], rules.last[layer]) for layer in rules.layers})

    lines = [
        f"glitch bound of {args.level} nets, {args.corner} corner, VDD {vdd:.2f} V",
        f"  layout      {args.def_path}",
        f"  parasitics  {args.spef}",
        f"  slews       {args.slews}",
        f"  rules       {args.rules}",
    ]
    lines += [f"  liberty     {library.path}" for library in libraries]
    lines += [
        "",
        "method",
        "  Devgan's metric (A. Devgan, \"Efficient coupled noise estimation for on-chip",
        "  interconnects\", ICCAD 1997). The victim's wire resistors from the SPEF are held",
        "  to ground at each driver by the driver's output resistance, and each coupling",
        "  node takes the current Cc * dV/dt of its aggressor at its steepest edge. The",
        "  steady voltage of that network bounds the peak of the glitch. The bound is the",
        "  largest voltage at a receiving pin, as a share of VDD.",
        f"  dV/dt = VDD * ln((1 - {lower:.2f}) / (1 - {upper:.2f})) / slew = VDD * {log_span:.3f} / slew, the peak",
        "  slope of a single-pole edge of the aggressor's fastest driver slew at this corner.",
        f"  Aggressors without a timed edge take the fastest slew of the session, {fastest:.4f} ns.",
        "  Every aggressor switches at once in the same direction, whatever its timing",
        "  window, which bounds every combination. Nets driven only by tie cells neither",
        "  switch nor are checked.",
        "  The holding resistance is the steepest slope of the driver's transition table",
        "  against load, over the same log factor, the larger of rise and fall. It",
        "  overstates a transistor held in its linear region. Input ports take their",
        f"  driving cell ({', '.join(f'{p} {c}/{n}' for p, c, n in parse_port_drivers(args.port_driver))}).",
        "  Couplings are the SPEF's capacitors between a victim node and another net.",
        "  The rules give coupling only near the least spacing and fold farther side",
        "  neighbours into the fringe, so these are taken from the routed DEF: a parallel",
        "  wire of another net on the same layer at an edge spacing s above the least",
        "  spacing of the layer's tables, up to their last row, couples",
        "  L * (fringe(s) - least fringe of the table), the largest over the layer's OVER,",
        "  UNDER and OVER-UNDER tables. The least fringe is the ground part under the most",
        "  shielding, so the difference bounds the neighbour's share. Neighbours beyond",
        "  the last row are not counted:",
    ]
    for layer in rules.layers:
        lines.append(f"    {layer:10s} least {rules.least[layer]:6.2f} um  last {rules.last[layer]:6.2f} um"
                     f"{'' if rules.coupled_at_least[layer] else '  (no coupling at any spacing)'}")
    lines += [
        "  The SPEF's nodes carry no coordinates, so a folded neighbour has no node of its",
        "  own. Each receiving pin takes the folded current at its own node, which no other",
        "  node of injection exceeds, and at the pin farthest from the driver this is the",
        "  rule of injecting there. Capacitors under the extractor's coupling threshold were",
        "  grounded by it and are missing here.",
        f"  Noise limit: {limit * 100:.0f} % of VDD = {limit * vdd:.3f} V. No Liberty file read carries noise",
        "  immunity or CCS noise data.",
        "",
        f"victims: {len(rows)} checked ({', '.join(f'{place} {count}' for place, count in sorted(places.items()))})",
        f"skipped: {', '.join(f'{kind} {len(nets)}' for kind, nets in skipped.items())}",
        f"coupling: {sum(len(row['own']) for row in rows)} SPEF capacitors, {folded_pairs} folded neighbour pairs",
        f"worst bound: {worst['net']} {worst['bound']:.3f} of VDD ({worst['bound'] * vdd:.3f} V) "
        f"at {worst['load']}, worst aggressor {worst['worst']}",
        f"over the limit: {len(failing)} nets",
        f"over the limit on the SPEF's capacitors alone: {sum(row['alone'] > limit for row in rows)} nets",
        f"bounds above VDD: {sum(row['bound'] > 1 for row in rows)} nets",
        f"run time: {elapsed:.1f} s",
        "",
        f"nets over {args.listed * 100:.0f} % of the limit: {len(listed)}",
        f"{'net':44s} {'place':14s} {'bound':>6s} {'bound':>6s} {'folded':>6s} {'worst aggressor':44s} {'share':>5s} "
        f"{'length':>8s} {'SPEF':>7s} {'folded':>7s} {'R':>6s}  driver",
        f"{'':44s} {'':14s} {'VDD':>6s} {'V':>6s} {'VDD':>6s} {'':44s} {'%':>5s} {'um':>8s} {'fF':>7s} {'fF':>7s} {'kOhm':>6s}",
    ]
    for row in listed:
        lines.append(
            f"{row['net']:44s} {row['place']:14s} {row['bound']:6.3f} {row['bound'] * vdd:6.3f} {row['folded_part']:6.3f} "
            f"{row['worst']:44s} "
            f"{row['share'] * 100:5.1f} {row['length']:8.1f} {row['spef']:7.2f} {row['folded']:7.2f} "
            f"{row['hold']:6.2f}  {row['driver']}")
    for kind, nets in skipped.items():
        if nets:
            lines.append(f"skipped, {kind}: {' '.join(nets[:20])}{' ...' if len(nets) > 20 else ''}")
    if failing:
        verdict = (f"GLITCH CHECK FAILED: {len(failing)} nets over the limit, worst {worst['net']} "
                   f"{worst['bound']:.3f} of VDD")
    else:
        verdict = f"GLITCH CHECK PASSED: worst {worst['net']} {worst['bound']:.3f} of VDD"
    lines += ["", verdict]

    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    for line in lines:
        if line.startswith(("victims:", "skipped:", "worst bound", "over the limit", "bounds above", "run time")):
            print(f"glitch {args.level} {args.corner}: {line}")
    print(f"glitch {args.level} {args.corner}: report in {args.report}")
    for row in failing[:10]:
        print(f"FAIL: {row['net']} bound {row['bound']:.3f} of VDD over {limit:.2f}")
    if len(failing) > 10:
        print(f"FAIL: {len(failing) - 10} nets more in {args.report}")
    print(verdict)
    if failing:
        sys.exit(1)


if __name__ == "__main__":
    main()
