#!/usr/bin/env python3
# ============================================================================
# spice_glitch.py
# Circuit simulation of the worst glitch victims against their bound
# ============================================================================

import argparse
import math
import os
import re
import sys
import time

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import glitch
from coupling import CheckError, normal, read_slews
from spice_cells import CORNERS, Cells, Runner, deck_header, kit_paths, measures, read_waveform, tie_nodes

# Offsets of the grid on each side of an aggressor's aligned start
GRID_STEPS = 3
# Aggressors below this share of the linear peak keep their aligned start
GRID_SHARE = 0.01
# Most aggressors shifted one by one, largest first, and again around the best shifts
GRID_MOST = 12
REFINE_MOST = 6
# Aggressors shifted one by one when their edges run through their own wires
DRIVEN_MOST = 4
# Cases in one deck; each case through the aggressors' wires carries all their networks
DECK_CASES = 48
DRIVEN_CASES = 6


# ============================================================================
# Glitch report
# ============================================================================
ROW = re.compile(r"^(\S+)\s+(\w+(?: port)?)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\S+)\s+")


def read_report(path, count):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    match = re.match(r"glitch bound of (\w+) nets, (\w+) corner, VDD ([\d.]+) V", lines[0] if lines else "")
    if not match:
        raise CheckError(f"{path}: not a glitch report")
    header = {"level": match.group(1), "corner": match.group(2), "vdd": float(match.group(3))}
    for line in lines[1:8]:
        words = line.split()
        if len(words) == 2 and words[0] in ("layout", "parasitics", "slews"):
            header[words[0]] = words[1]
    rows = []
    inside = False
    for number, line in enumerate(lines, 1):
        if line.startswith("nets over "):
            inside = True
            continue
        if not inside or not line.strip() or line.startswith(("net ", " ")):
            continue
        if line.startswith(("skipped", "GLITCH")):
            break
        found = ROW.match(line)
        if not found:
            raise CheckError(f"{path}:{number}: unparsed row '{line[:60]}'")
        rows.append({"net": found.group(1), "place": found.group(2), "bound": float(found.group(3)),
                     "worst": found.group(6)})
        if len(rows) == count:
            break
    if len(rows) < count:
        raise CheckError(f"{path}: {len(rows)} victims listed, {count} wanted")
    return header, rows


def same_file(first, second):
    return os.path.realpath(first) == os.path.realpath(second)


# ============================================================================
# Victim network
# ============================================================================
class Network:
    """A victim's SPEF network with zero-ohm resistors merged, in kOhm, fF and ps."""

    def __init__(self, net, coupled):
        self.net = net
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
        self.root = root
        self.index = {}
        for node in [conn[1] for conn in net.conns] + list(net.ground) + [entry[0] for entry in coupled] + \
                [node for resistor in net.resistors for node in resistor[:2]]:
            self.index.setdefault(root(node), len(self.index))
        self.size = len(self.index)
        self.resistors = []
        for first, second, ohms in net.resistors:
            a, b = self.node(first), self.node(second)
            if ohms > 0 and a != b:
                self.resistors.append((a, b, ohms))
        self.ground = numpy.zeros(self.size)
        for node, value in net.ground.items():
            self.ground[self.node(node)] += value

    def node(self, name):
        return self.index[self.root(name)]


class Linear:
    """Modes of the victim held by its drivers' table resistances, as the bound takes them."""

    def __init__(self, network, drivers, capacitance):
        size = network.size
        conductance = numpy.zeros((size, size))
        for a, b, ohms in network.resistors:
            value = 1e3 / ohms
            conductance[a, a] += value
            conductance[b, b] += value
            conductance[a, b] -= value
            conductance[b, a] -= value
        for node, hold in drivers:
            conductance[node, node] += 1.0 / hold
        scale = 1.0 / numpy.sqrt(capacitance)
        self.rates, vectors = numpy.linalg.eigh(conductance * scale[:, None] * scale[None, :])
        if self.rates[0] <= 0:
            raise CheckError(f"{network.net.name}: the network is not held by a driver")
        self.modes = vectors * scale[:, None]
        self.slowest = 1.0 / self.rates[0]

    def ramp_peaks(self, charges, lengths, loads):
        """Peak and its time of each aggressor's ramp response at each load, in VDD and ps."""
        step = min(lengths) / 20
        horizon = max(lengths) + 8 * self.slowest
        count = int(min(math.ceil(horizon / step), 20000))
        step = horizon / count
        times = numpy.arange(count + 1) * step
        running = -numpy.expm1(-numpy.outer(times, self.rates)) / self.rates[None, :]
        peaks = numpy.zeros((len(charges), len(loads)))
        moments = numpy.zeros((len(charges), len(loads)))
        for row, (charge, length) in enumerate(zip(charges, lengths)):
            amplitude = (self.modes.T @ charge)[:, None] * self.modes[loads, :].T
            integral = running @ amplitude
            shift = int(round(length / step))
            delayed = numpy.zeros_like(integral)
            delayed[shift:] = integral[:len(integral) - shift]
            response = (integral - delayed) / length
            best = numpy.argmax(response, axis=0)
            peaks[row] = response[best, numpy.arange(len(loads))]
            moments[row] = times[best]
        return peaks, moments


def folded_placement(network, linear, folded, slope, load, own_edges):
    """Folded charge at each node, filled as the bound fills it for its worst load.

    The bound places the folded neighbours' charge, at most each node's ground
    capacitance, on the nodes that answer the load most over the best window
    of the fastest folded edge. The same placement is taken here, so that the
    deck and the bound hold the same capacitances.
    """
    names = sorted(name for name, value in folded.items() if value > 0 and slope[name] > 0)
    placed = numpy.zeros(network.size)
    if not names:
        return placed, names
    edges = [1e3 / slope[name] for name in set(own_edges) | set(names) if slope[name] > 0]
    step = min(edges) / 8
    horizon = 8.0 * linear.slowest
    count = int(min(math.ceil(horizon / step), glitch.GRID_LIMIT))
    step = max(step, horizon / count)
    times = numpy.arange(count + 1) * step
    running = -numpy.expm1(-numpy.outer(times, linear.rates)) / linear.rates[None, :]
    total = 1.0 / linear.rates
    length = min(1e3 / slope[name] for name in names)
    width = int(math.ceil(length / step)) + 1
    weights = linear.modes * linear.modes[load, :][None, :]
    cumulative = running @ weights.T
    whole = weights @ total
    windows = [cumulative[width:] - cumulative[:-width]] if width <= count else []
    windows.append(whole[None, :] - cumulative[max(0, count + 1 - width):])
    rate = numpy.concatenate(windows) / length
    charge = min(sum(folded[name] for name in names), network.ground.sum())
    order = numpy.argsort(-rate, axis=1)
    ranked = numpy.take_along_axis(rate, order, axis=1)
    room = network.ground[order]
    before = numpy.cumsum(room, axis=1) - room
    filled = numpy.clip(charge - before, 0.0, room)
    best = int(numpy.argmax((filled * ranked).sum(axis=1)))
    placed[order[best]] = filled[best]
    return placed, names


# ============================================================================
# Aggressor nets through their own wires
# ============================================================================
class AggressorNet:
    """An aggressor's SPEF network, driven at its drivers' pins, with its couplings to other nets grounded."""

    def __init__(self, context, name, victim):
        self.name = name
        net = context.extraction.nets[name]
        self.net = net
        coupled = context.coupled.get(name, [])
        self.network = Network(net, coupled)
        drivers = context.drivers.of(context.extraction, net)[0]
        self.drivers = [(self.network.node(node), hold) for node, hold, _ in drivers]
        self.grounded = [(self.network.node(node), value) for node, other, value, _ in coupled if other != victim]
        self.loads = []
        for kind, node, direction, cell in net.conns:
            if kind == "*I" and direction in ("I", "B") and cell and cell in context.cells.cells:
                value = context.cells.pin_capacitance(cell, node.split(":", 1)[1])
                if value:
                    self.loads.append((self.network.node(node), value))
        # Elmore delay of each node from the drivers, held by their table resistances, in ps
        size = self.network.size
        conductance = numpy.zeros((size, size))
        for a, b, ohms in self.network.resistors:
            value = 1e3 / ohms
            conductance[a, a] += value
            conductance[b, b] += value
            conductance[a, b] -= value
            conductance[b, a] -= value
        for node, hold in self.drivers:
            conductance[node, node] += 1.0 / hold
        capacitance = self.network.ground.copy() + 1e-6
        for node, value in self.grounded + self.loads:
            capacitance[node] += value
        self.elmore = numpy.linalg.solve(conductance, capacitance) if self.drivers else numpy.zeros(size)

    def lines(self, port, couplings, prefix):
        """Wires and capacitors under node names of their own; couplings are (victim node, far node name, fF)."""
        network = self.network
        lines = []
        for number, (a, b, ohms) in enumerate(network.resistors):
            lines.append(f"R{prefix}_{number} {prefix}{a} {prefix}{b} {ohms:.6g}")
        ground = network.ground.copy()
        for node, value in self.grounded + self.loads:
            ground[node] += value
        for node in range(network.size):
            if ground[node] > 1e-9:
                lines.append(f"C{prefix}_{node} {prefix}{node} 0 {ground[node]:.6g}f")
        for number, (victim_node, far, value) in enumerate(couplings):
            lines.append(f"C{prefix}_c{number} n{victim_node} {prefix}{network.node(far)} {value:.6g}f")
        for number, (node, _) in enumerate(self.drivers):
            lines.append(f"R{prefix}_d{number} {port} {prefix}{node} 1")
        return lines


# ============================================================================
# Victim
# ============================================================================
class Victim:
    def __init__(self, row, context):
        self.name = normal(row["net"])
        self.row = row
        extraction = context.extraction
        if self.name not in extraction.nets:
            raise CheckError(f"victim {self.name} missing from {context.args.spef}")
        self.net = extraction.nets[self.name]
        self.drivers, self.loads, tied = context.drivers.of(extraction, self.net)
        if tied or not self.drivers or not self.loads:
            raise CheckError(f"victim {self.name} has no driver or no load")
        coupled = context.coupled.get(self.name, [])
        own = [entry for entry in coupled if entry[1] not in context.quiet]
        _, self.folded = context.neighbours.of(self.name, context.segments.get(self.name, []), context.quiet)
        pins = context.drivers.input_capacitance(self.net)
        result = glitch.windowed_bound(self.net, self.drivers, self.loads, coupled, own, self.folded,
                                       context.slope, pins)
        self.recomputed = result["bound"]
        self.bound_load = result["load"]

        self.network = network = Network(self.net, coupled)
        capacitance = network.ground.copy() + 1e-6
        for node, _, value, _ in coupled:
            capacitance[network.node(node)] += value
        for node, value in pins.items():
            capacitance[network.node(node)] += value
        self.linear = Linear(network, [(network.node(node), hold) for node, hold, _ in self.drivers], capacitance)
        self.placed, folded_names = folded_placement(network, self.linear, self.folded, context.slope,
                                                     network.node(self.bound_load), [entry[1] for entry in own])

        # The bound's aggressors: a ramp for each SPEF neighbour at its own edge, and one for all the
        # folded neighbours together at the fastest of theirs, which the bound gives them.
        self.quiet_caps = [(network.node(node), value) for node, other, value, _ in coupled if other in context.quiet]
        names = sorted({entry[1] for entry in own})
        index = {name: position for position, name in enumerate(names)}
        self.lengths = [1e3 / context.slope[name] for name in names]
        self.couplings = [(network.node(node), index[other], value) for node, other, value, _ in own]
        self.far_nodes = [pair[1] if pair[0] == node else pair[0] for node, _, _, pair in own]
        self.folded_names = folded_names
        self.folded_caps = []
        if folded_names:
            names.append("folded neighbours")
            self.lengths.append(min(1e3 / context.slope[name] for name in folded_names))
            self.folded_caps = [(int(node), len(names) - 1, float(self.placed[node]))
                                for node in numpy.nonzero(self.placed > 0)[0]]
        self.aggressors = names
        self.folded_index = len(names) - 1 if folded_names else None
        self.folded_total = float(self.placed.sum())

        spef_count = len(names) - bool(folded_names)
        self.driven = [AggressorNet(context, name, self.name) for name in names[:spef_count]]
        self.load_nodes = sorted({network.node(node) for node in self.loads})
        self.load_names = {network.node(node): extraction.node_name(node) for node in self.loads}
        self.responses = {}
        for kind, entries in (("full", self.couplings + self.folded_caps), ("spef", self.couplings)):
            charges = numpy.zeros((len(names), network.size))
            for node, aggressor, value in entries:
                charges[aggressor, node] += value
            self.responses[kind] = self.linear.ramp_peaks(charges, self.lengths, self.load_nodes)

    def aligned(self, column, kind="full"):
        """Starts that bring every aggressor's linear peak at one load to the same moment."""
        moments = self.responses[kind][1][:, column]
        return [float(moments.max() - moment) for moment in moments]

    def linear_peak(self, column, kind="full"):
        return float(self.responses[kind][0][:, column].sum())

    def latest_peak(self):
        return float(self.responses["full"][1].max())


# ============================================================================
# Decks
# ============================================================================
class DeckWriter:
    """Decks of one victim: its network as a subcircuit a polarity, one instance a case."""

    def __init__(self, context, victim):
        self.context = context
        self.victim = victim
        self.cells = context.cells
        self.vdd = context.vdd
        self.notes = set()
        self.register = False
        self.clock_rising = True
        self.subcircuit("low")
        self.start = 400.0 if self.register else 50.0

    def subcircuit(self, polarity, driven=False):
        """The victim held low (rising aggressors) or high (falling ones), each aggressor at a port.

        Driven, each SPEF aggressor's port is its drivers' pin, and its own
        wires carry the edge to the coupling capacitors.
        """
        victim = self.victim
        network = victim.network
        held = 0 if polarity == "low" else 1
        ports = " ".join(f"a{index}" for index in range(len(victim.aggressors)))
        lines = [f".subckt victim_{polarity}{'_driven' if driven else ''} vdd ck {ports}"]
        for number, (a, b, ohms) in enumerate(network.resistors):
            lines.append(f"R{number} n{a} n{b} {ohms:.6g}")
        ground = network.ground - victim.placed
        for node in range(network.size):
            if ground[node] > 1e-9:
                lines.append(f"Cg{node} n{node} 0 {ground[node]:.6g}f")
        for number, (node, value) in enumerate(victim.quiet_caps):
            lines.append(f"Cq{number} n{node} 0 {value:.6g}f")
        if driven:
            for aggressor, wires in enumerate(victim.driven):
                couplings = [(node, far, value) for (node, index, value), far in zip(victim.couplings, victim.far_nodes)
                             if index == aggressor]
                lines += wires.lines(f"a{aggressor}", couplings, f"g{aggressor}_")
        else:
            for number, (node, aggressor, value) in enumerate(victim.couplings):
                lines.append(f"Cc{number} n{node} a{aggressor} {value:.6g}f")
        for number, (node, aggressor, value) in enumerate(victim.folded_caps):
            lines.append(f"Cf{number} n{node} a{aggressor} {value:.6g}f")

        # Holding drivers
        for number, (node, hold, label) in enumerate(victim.drivers):
            cell, pin = self.driver_cell(node)
            index = network.node(node)
            if cell is None:
                # A macro or partition pin has no transistor netlist, so its table resistance holds the net.
                lines.append(f"Rd{number} n{index} {'0' if held == 0 else 'vdd'} {hold * 1e3:.6g}")
                self.notes.add(f"driver {label} held by its table resistance")
                continue
            ties, clock, rising = self.cells.holding(cell, pin, held)
            nodes = tie_nodes(ties)
            nodes[pin] = f"n{index}"
            if clock:
                if self.cells.cell(cell).sequential[0] == "ff":
                    self.register = True
                    self.clock_rising = rising
                    nodes[clock] = "ck"
                else:
                    nodes[clock] = "vdd" if rising else "0"
            lines.append(self.cells.instance(f"d{number}", cell, nodes))

        # Receiving pins
        for number, (kind, node, direction, cell) in enumerate(victim.net.conns):
            if kind != "*I" or direction not in ("I", "B"):
                continue
            pin = node.split(":", 1)[1]
            index = network.node(node)
            if cell and self.cells.modelled(cell):
                nodes = tie_nodes(self.cells.receiver_ties(cell, pin))
                nodes[pin] = f"n{index}"
                lines.append(self.cells.instance(f"r{number}", cell, nodes))
                continue
            value = self.cells.pin_capacitance(cell, pin) if cell and cell in self.cells.cells else None
            if value is None:
                raise CheckError(f"{victim.name}: receiving pin {node} ({cell}) has no netlist and no capacitance")
            lines.append(f"Cr{number} n{index} 0 {value:.6g}f")
            self.notes.add(f"{cell} pins as their Liberty capacitance")
        lines.append(".ends")
        return lines

    def driver_cell(self, node):
        context = self.context
        for kind, name, direction, cell in self.victim.net.conns:
            if name != node:
                continue
            if kind == "*P":
                cell, pin = context.drivers.port(context.extraction.node_name(node))
            else:
                pin = node.split(":", 1)[1]
            return (cell, pin) if self.cells.modelled(cell) else (None, None)
        raise CheckError(f"{self.victim.name}: driver {node} not among its connections")

    def outputs(self, number):
        found = []
        for position, (kind, node, direction, cell) in enumerate(self.victim.net.conns):
            if kind == "*I" and direction in ("I", "B") and cell and self.cells.modelled(cell):
                for pin in self.cells.cell(cell).outputs:
                    found.append(f"x{number}.r{position}_{pin}")
        return found

    def deck(self, title, cases, start):
        """Every case's aggressor starts are offsets in ps after start."""
        victim = self.victim
        lines = deck_header(title, self.context.corner)
        lines.append(f"Vdd vdd 0 {self.vdd:.4g}")
        for polarity, driven in sorted({(case["polarity"], case.get("driven", False)) for case in cases}):
            lines += self.subcircuit(polarity, driven)
        if self.register:
            low, high = ("0", f"{self.vdd:.4g}") if self.clock_rising else (f"{self.vdd:.4g}", "0")
            lines.append(f"Vck ck 0 PWL(0 {low} 30p {low} 40p {high})")
        else:
            lines.append("Vck ck 0 0")
        names = []
        latest = 0.0
        # Cases share the ramps they have in common, which keeps the deck's sources and breakpoints few.
        ramps = {}
        for number, case in enumerate(cases):
            first, last = (0.0, self.vdd) if case["polarity"] == "low" else (self.vdd, 0.0)
            sources = []
            for aggressor, offset in enumerate(case["offsets"]):
                begin = round(start + offset, 3)
                end = round(begin + victim.lengths[aggressor], 3)
                latest = max(latest, end)
                key = (case["polarity"], begin, end)
                if key not in ramps:
                    ramps[key] = f"s{len(ramps)}"
                    lines.append(f"Va{len(ramps)} {ramps[key]} 0 "
                                 f"PWL(0 {first:.4g} {begin:.3f}p {first:.4g} {end:.3f}p {last:.4g})")
                sources.append(ramps[key])
            if not case["folded"] and victim.folded_index is not None:
                sources[victim.folded_index] = "0"
            lines.append(f"X{number} vdd ck {' '.join(sources)} victim_{case['polarity']}"
                         f"{'_driven' if case.get('driven') else ''}")
            kind = "MAX" if case["polarity"] == "low" else "MIN"
            for node in victim.load_nodes:
                name = f"p{number}_{node}"
                names.append(name)
                lines.append(f".meas tran {name} {kind} v(x{number}.n{node}) from={self.start - 1:.4f}p")
            for position, output in enumerate(self.outputs(number)):
                name = f"o{number}_{position}"
                names.append(name)
                lines.append(f".meas tran {name} PP v({output}) from={self.start - 1:.4f}p")
        stop = latest + max(2 * victim.latest_peak(), 100.0)
        if any(case.get("driven") for case in cases):
            stop += 3 * max((float(wires.elmore.max()) for wires in victim.driven), default=0.0)
        shortest = min(victim.lengths)
        lines += [f".tran 0.1p {stop:.2f}p 0 {shortest / 5:.4f}p", ".control", "run", "quit", ".endc", ".end"]
        return "\n".join(lines) + "\n", names


# ============================================================================
# Search
# ============================================================================
def case(label, polarity, offsets, aggressor=None, folded=True):
    return {"label": label, "polarity": polarity, "offsets": list(offsets), "aggressor": aggressor, "folded": folded}


def grid_cases(victim, base, column, polarity, scale=1.0, most=GRID_MOST):
    """Each large aggressor shifted on its own over a grid around the base starts.

    The grid spans the aggressor's edge and twice the latest linear peak on
    each side: beyond that its response no longer meets the others' peak.
    """
    peaks = victim.responses["full"][0][:, column]
    share = peaks / max(peaks.sum(), 1e-12)
    order = [int(index) for index in numpy.argsort(-share) if share[index] >= GRID_SHARE][:most]
    cases = []
    for aggressor in order:
        span = (victim.lengths[aggressor] + 2 * victim.latest_peak()) * scale
        for step in range(-GRID_STEPS, GRID_STEPS + 1):
            if step:
                offsets = list(base)
                offsets[aggressor] += span * step / GRID_STEPS
                cases.append(case(f"{victim.aggressors[aggressor]} {span * step / GRID_STEPS:+.1f} ps", polarity,
                                  offsets, aggressor))
    return cases, order


def decks_of(context, victim, writer, stage, cases):
    """Decks of a few dozen cases each, with what collect needs to read them."""
    start = writer.start - min(min(item["offsets"]) for item in cases)
    folder = os.path.join(context.args.work, re.sub(r"[^\w.-]", "_", victim.name))
    decks = []
    texts = []
    size = DRIVEN_CASES if any(item.get("driven") for item in cases) else DECK_CASES
    for number, index in enumerate(range(0, len(cases), size)):
        group = cases[index:index + size]
        text, names = writer.deck(f"glitch of {victim.name}, {context.level} {context.corner}, {stage} {number}",
                                  group, start)
        decks.append((folder, f"{stage}_{number}", text))
        texts.append(((folder, f"{stage}_{number}"), group, names))
    return decks, texts


def collect(context, victim, logs, texts):
    results = []
    for name, group, names in texts:
        values = measures(logs[name], names, f"{victim.name} {name[1]}")
        for number, item in enumerate(group):
            pins = {}
            for node in victim.load_nodes:
                value = values[f"p{number}_{node}"]
                pins[node] = value if item["polarity"] == "low" else context.vdd - value
            outputs = [value for key, value in values.items() if key.startswith(f"o{number}_")]
            worst = max(pins, key=pins.get)
            results.append(dict(item, pins=pins, peak=pins[worst], pin=worst, output=max(outputs, default=0.0)))
    return results


def simulate(context, runner, victims, writers, plan):
    """Runs one stage of the search for every victim; plan gives each victim's cases."""
    decks = []
    texts = {}
    for victim in victims:
        cases = plan(victim)
        if cases:
            found, texts[victim.name] = decks_of(context, victim, writers[victim.name], plan.__name__, cases)
            decks += found
    logs = runner.run(decks)
    return {name: collect(context, victim, logs, texts[name]) for victim in victims
            for name in [victim.name] if name in texts}


def search(context, runner, victims):
    """All together, aligned at each load, each aggressor over a grid, then the best shifts together."""
    writers = {victim.name: DeckWriter(context, victim) for victim in victims}
    results = {victim.name: [] for victim in victims}

    def first(victim):
        cases = []
        columns = sorted(range(len(victim.load_nodes)), key=victim.linear_peak, reverse=True)[:4]
        for polarity in ("low", "high"):
            cases.append(case("together", polarity, [0.0] * len(victim.aggressors)))
            cases.append(case("together", polarity, [0.0] * len(victim.aggressors), folded=False))
            for column in columns:
                pin = victim.load_names[victim.load_nodes[column]]
                cases.append(case(f"aligned at {pin}", polarity, victim.aligned(column)))
                cases.append(case(f"aligned at {pin}", polarity, victim.aligned(column, "spef"), folded=False))
        return cases

    for name, found in simulate(context, runner, victims, writers, first).items():
        results[name] += found

    plans = {}
    for victim in victims:
        best = max((result for result in results[victim.name] if result["folded"]), key=lambda result: result["peak"])
        column = victim.load_nodes.index(best["pin"])
        plans[victim.name] = (best["polarity"], column, best["offsets"])

    def grid(victim):
        polarity, column, base = plans[victim.name]
        return grid_cases(victim, base, column, polarity)[0]

    for name, found in simulate(context, runner, victims, writers, grid).items():
        results[name] += found

    def refine(victim):
        polarity, column, base = plans[victim.name]
        pin = victim.load_nodes[column]
        tried = [result for result in results[victim.name] if result["aggressor"] is not None]
        reference = max(result["pins"][pin] for result in results[victim.name]
                        if result["aggressor"] is None and result["folded"] and result["polarity"] == polarity)
        combined = list(base)
        for aggressor in {result["aggressor"] for result in tried}:
            top = max((result for result in tried if result["aggressor"] == aggressor),
                      key=lambda result: result["pins"][pin])
            if top["pins"][pin] > reference:
                combined[aggressor] = top["offsets"][aggressor]
        cases = [case("each at its best shift", polarity, combined),
                 case("each at its best shift", polarity, combined, folded=False)]
        finer = grid_cases(victim, combined, column, polarity, scale=0.25, most=REFINE_MOST)[0]
        cases += [dict(item, label=f"best shifts, then {item['label']}") for item in finer]
        return cases

    for name, found in simulate(context, runner, victims, writers, refine).items():
        results[name] += found

    # The SPEF aggressors through their own wires, starts set back by their delay to the victim
    def driven(victim):
        polarity, column, _ = plans[victim.name]
        base = victim.aligned(column)
        delays = []
        for aggressor in range(len(victim.aggressors)):
            if aggressor < len(victim.driven):
                wires = victim.driven[aggressor]
                far = [wires.network.node(far) for (_, index, _), far in zip(victim.couplings, victim.far_nodes)
                       if index == aggressor]
                delays.append(float(max(wires.elmore[node] for node in far)) if far else 0.0)
            else:
                delays.append(0.0)
        latest = max(delays)
        shifted = [start + latest - delay for start, delay in zip(base, delays)]
        cases = [dict(case("together", polarity, [0.0] * len(base)), driven=True),
                 dict(case("aligned through the wires", polarity, shifted), driven=True),
                 dict(case("aligned through the wires", polarity, shifted, folded=False), driven=True)]
        peaks = victim.responses["full"][0][:, column]
        for aggressor in [int(index) for index in numpy.argsort(-peaks)[:DRIVEN_MOST] if peaks[index] > 0]:
            span = victim.lengths[aggressor] + 2 * victim.latest_peak() + 2 * delays[aggressor]
            for step in (-1.0, -0.5, 0.5, 1.0):
                offsets = list(shifted)
                offsets[aggressor] += span * step
                cases.append(dict(case(f"through the wires, {victim.aggressors[aggressor]} {span * step:+.1f} ps",
                                       polarity, offsets, aggressor), driven=True))
        return cases

    for name, found in simulate(context, runner, victims, writers, driven).items():
        results[name] += found
    return results, writers


# ============================================================================
# Edge of the largest aggressor
# ============================================================================
def edge_deck(context, victim, polarity):
    """The largest SPEF aggressor driven by its own cell at transistor level, its couplings grounded.

    Its input takes a linear edge of the input net's fastest slew. Returns
    the deck, the aggressor and its coupling nodes, or None where its driver
    has no transistor netlist or no timed input.
    """
    totals = {}
    for node, aggressor, value in victim.couplings:
        totals[aggressor] = totals.get(aggressor, 0.0) + value
    if not totals:
        return None
    aggressor = max(totals, key=totals.get)
    name = victim.aggressors[aggressor]
    extraction = context.extraction
    net = extraction.nets[name]
    drivers, _, _ = context.drivers.of(extraction, net)
    cells = context.cells
    found = None
    for node, _, _ in drivers:
        cell = next((conn[3] for conn in net.conns if conn[1] == node and conn[0] == "*I"), None)
        if not cell or not cells.modelled(cell) or cells.cell(cell).sequential:
            continue
        pin = node.split(":", 1)[1]
        for candidate in cells.cell(cell).inputs:
            input_net = extraction.pin_net.get(f"{node.split(':', 1)[0]}:{candidate}")
            states = cells.sensitizing(cell, candidate, pin)
            if states and input_net in context.slews:
                found = (node, cell, pin, candidate, states[0], context.slews[input_net])
                break
        if found:
            break
    if found is None:
        return None
    node, cell, pin, candidate, (ties, sense), slew = found

    merged = {}

    def root(item):
        while merged.get(item, item) != item:
            item = merged[item]
        return item

    for first, second, ohms in net.resistors:
        if ohms <= 0 and root(first) != root(second):
            merged[root(first)] = root(second)
    index = {}
    for item in [conn[1] for conn in net.conns] + list(net.ground) + [entry[0] for entry in context.coupled[name]] + \
            [item for resistor in net.resistors for item in resistor[:2]]:
        index.setdefault(root(item), len(index))
    vdd = context.vdd
    rising = polarity == "low"
    lines = deck_header(f"edge of aggressor {name} of {victim.name}, {context.level} {context.corner}", context.corner)
    lines.append(f"Vdd vdd 0 {vdd:.4g}")
    for number, (first, second, ohms) in enumerate(net.resistors):
        if ohms > 0 and index[root(first)] != index[root(second)]:
            lines.append(f"R{number} n{index[root(first)]} n{index[root(second)]} {ohms:.6g}")
    for number, (item, value) in enumerate(net.ground.items()):
        lines.append(f"Cg{number} n{index[root(item)]} 0 {value:.6g}f")
    for number, (item, other, value, _) in enumerate(context.coupled[name]):
        lines.append(f"Cc{number} n{index[root(item)]} 0 {value:.6g}f")
    for number, (kind, item, direction, load) in enumerate(net.conns):
        if kind == "*I" and direction in ("I", "B") and load:
            value = cells.pin_capacitance(load, item.split(":", 1)[1]) if load in cells.cells else None
            if value:
                lines.append(f"Cr{number} n{index[root(item)]} 0 {value:.6g}f")
    nodes = tie_nodes(ties)
    nodes[candidate] = "in"
    nodes[pin] = f"n{index[root(node)]}"
    lines.append(context.cells.instance("drv", cell, nodes))
    into = rising if sense > 0 else not rising
    length = slew * 1e3 / 0.6
    first, last = (0.0, vdd) if into else (vdd, 0.0)
    lines.append(f"Vin in 0 PWL(0 {first:.4g} 50p {first:.4g} {50 + length:.3f}p {last:.4g})")
    coupling_nodes = sorted({index[root(item)] for item, _, _ in
                             [(entry[0], entry[1], entry[2]) for entry in context.coupled[name]
                              if entry[1] == victim.name]})
    vectors = " ".join(f"v(n{item})" for item in coupling_nodes)
    lines += [f".tran 0.1p {100 + 4 * length + 400:.1f}p 0 0.5p", ".control", "run", f"wrdata edge.txt {vectors}",
              "quit", ".endc", ".end"]
    return "\n".join(lines) + "\n", aggressor, name, cell, len(coupling_nodes)


def edge_check(context, runner, victims, polarities):
    """Steepest simulated slope of each victim's largest aggressor over the ramp's slope."""
    decks = {}
    for victim in victims:
        found = edge_deck(context, victim, polarities[victim.name])
        if found:
            folder = os.path.join(context.args.work, re.sub(r"[^\w.-]", "_", victim.name))
            decks[victim.name] = (folder, found)
    runner.run([(folder, "edge", found[0], ["edge.txt"]) for folder, found in decks.values()])
    ratios = {}
    for victim in victims:
        if victim.name not in decks:
            ratios[victim.name] = None
            continue
        folder, (_, aggressor, name, cell, count) = decks[victim.name]
        rows = numpy.array(read_waveform(os.path.join(folder, "edge.txt"), count))
        steepest = 0.0
        for column in range(count):
            times, values = rows[:, 2 * column] * 1e12, rows[:, 2 * column + 1]
            steps = numpy.diff(times)
            slopes = numpy.abs(numpy.diff(values))[steps > 0] / steps[steps > 0]
            steepest = max(steepest, float(slopes.max()))
        ramp = context.vdd / victim.lengths[aggressor]
        ratios[victim.name] = (name, cell, steepest / ramp)
    return ratios


# ============================================================================
# Check
# ============================================================================
class Context:
    pass


def load(args, header):
    context = Context()
    context.args = args
    context.level = header["level"]
    context.corner = header["corner"]
    libraries = [glitch.DriverLibrary(path) for path in args.liberty]
    context.vdd = libraries[0].voltage
    if abs(context.vdd - header["vdd"]) > 0.005:
        raise CheckError(f"{args.report} is at {header['vdd']} V, the Liberty at {context.vdd} V")
    context.drivers = glitch.Drivers(libraries, glitch.parse_port_drivers(args.port_driver), args.tie_prefix,
                                     args.diode_prefix)
    log_span = max(library.log_span for library in libraries)
    context.cells = Cells(args.liberty, kit_paths()["cells"], capacitive=(args.diode_prefix,))

    layers, widths = glitch.read_routing_layers(args.tech_lef)
    rules = glitch.Rules(args.rules, layers)
    wiring, wire_rules = glitch.read_wiring(args.def_path)
    routed = {name for name, net in wiring.items() if net.paths and net.use not in ("POWER", "GROUND")}
    context.extraction = extraction = glitch.Extraction(args.spef)
    if not extraction.pairs:
        raise CheckError(f"{args.spef} has no coupling capacitances")
    context.coupled = extraction.couplings()
    slews = read_slews(args.slews)
    fastest = min(slews.values())
    context.slews = slews
    context.quiet = {name for name, net in extraction.nets.items() if context.drivers.of(extraction, net)[2]}
    context.slope = {name: 0.0 if name in context.quiet else log_span / slews.get(name, fastest)
                     for name in extraction.nets}
    context.segments = {name: glitch.net_segments(wiring[name], wire_rules, widths) for name in routed}
    context.neighbours = glitch.Neighbours(context.segments, rules)
    return context


def check(args):
    started = time.time()
    header, rows = read_report(args.report, args.count)
    # The layout may be another copy of the same wiring: the bounds computed again must match the report's.
    for key, given in (("parasitics", args.spef), ("slews", args.slews)):
        if key not in header or not same_file(header[key], given):
            raise CheckError(f"{args.report} was computed on {key} {header.get(key, 'unknown')}, not {given}")
    context = load(args, header)
    runner = Runner(args.threads, args.timeout)
    victims = [Victim(row, context) for row in rows]
    loaded = time.time() - started
    results, writers = search(context, runner, victims)
    polarities = {victim.name: max((result for result in results[victim.name] if result["folded"]),
                                   key=lambda result: result["peak"])["polarity"] for victim in victims}
    edges = edge_check(context, runner, victims, polarities)

    summaries = []
    for victim in victims:
        everything = results[victim.name]
        full = [result for result in everything if result["folded"] and not result.get("driven")]
        through = [result for result in everything if result.get("driven") and result["folded"]]
        through_spef = [result for result in everything if result.get("driven") and not result["folded"]]
        worst = max(full, key=lambda result: result["peak"])
        pins = {}
        for result in full:
            for node, value in result["pins"].items():
                pins[node] = max(pins.get(node, 0.0), value)
        summaries.append({
            "victim": victim, "bound": victim.row["bound"], "recomputed": victim.recomputed,
            "linear": max(victim.linear_peak(column) for column in range(len(victim.load_nodes))),
            "peak": worst["peak"], "fraction": worst["peak"] / context.vdd, "pin": victim.load_names[worst["pin"]],
            "polarity": worst["polarity"], "label": worst["label"], "output": worst["output"],
            "other": max((result["peak"] for result in full if result["polarity"] != worst["polarity"]),
                         default=float("nan")) / context.vdd,
            "together": max(result["peak"] for result in full if result["label"] == "together") / context.vdd,
            "spef": max(result["peak"] for result in everything if not result["folded"] and not result.get("driven"))
            / context.vdd,
            "driven_spef": max((result["peak"] for result in through_spef), default=float("nan")) / context.vdd,
            "driven": max((result["peak"] for result in through), default=float("nan")) / context.vdd,
            "cases": len(everything), "notes": sorted(writers[victim.name].notes),
            "pins": {victim.load_names[node]: value / context.vdd for node, value in pins.items()},
            "offsets": worst["offsets"], "edge": edges[victim.name],
        })
    write_report(args, context, summaries, runner, time.time() - started, loaded)


def alignment(row):
    """The worst case, with the starts of its largest aggressors against the earliest."""
    victim = row["victim"]
    column = victim.load_nodes.index(victim.network.node(victim.bound_load))
    peaks = victim.responses["full"][0][:, column]
    first = min(row["offsets"])
    largest = [int(index) for index in numpy.argsort(-peaks)[:3] if peaks[index] > 0]
    starts = ", ".join(f"{victim.aggressors[index]} {row['offsets'][index] - first:.0f}" for index in largest)
    return f"{row['label']} ({starts} ps)"


def write_report(args, context, rows, runner, elapsed, loaded):
    vdd = context.vdd
    above = [row for row in rows if row["fraction"] > row["bound"] + 5e-4]
    differ = [row for row in rows if abs(row["recomputed"] - row["bound"]) > 1.5e-3]
    under = sum(row["fraction"] <= args.limit for row in rows)
    lines = [
        f"spice glitch of {context.level} nets, {context.corner} corner, VDD {vdd:.2f} V",
        f"  bounds      {args.report}",
        f"  parasitics  {args.spef}",
        f"  layout      {args.def_path}",
        f"  slews       {args.slews}",
        f"  decks       {args.work}",
        f"  models      {CORNERS[context.corner][0]} at {CORNERS[context.corner][2]} C",
        "",
        f"victims: {len(rows)}, the worst of the report",
        f"simulated peak above the bound: {len(above)}",
        f"under the {args.limit * 100:.0f} % limit in simulation: {under} of {len(rows)}",
        f"under the {args.limit * 100:.0f} % limit through the aggressors' wires: "
        f"{sum(row['driven'] <= args.limit for row in rows)} of {len(rows)}, "
        f"{sum(row['driven_spef'] <= args.limit for row in rows)} with the folded neighbours quiet",
        f"ngspice runs: {runner.runs} run, {runner.reused} reused",
        f"run time: {elapsed:.0f} s ({loaded:.0f} s reading the layout and parasitics)",
        "",
        "Peaks are the largest excursion from the held level at a receiving pin, over",
        "both polarities and every alignment tried. Linear is the aligned sum of the",
        "ramp responses with the bound's holding resistance. SPEF is the simulated",
        "peak with the folded neighbours quiet. Wires is the simulated peak with each",
        "SPEF aggressor's edge driven at its driver's pin and carried by its own wires,",
        "w.SPEF the same with the folded neighbours quiet.",
        "Out is the largest peak-to-peak swing of a receiving cell's output in the",
        "worst case.",
        "",
        f"{'victim':32s} {'bound':>6s} {'again':>6s} {'linear':>6s} {'peak':>6s} {'peak':>6s} {'ratio':>6s} "
        f"{'other':>6s} {'toge.':>6s} {'SPEF':>6s} {'wires':>6s} {'w.SPEF':>6s} {'out':>6s} {'held':4s} {'pin':26s}",
        f"{'':32s} {'VDD':>6s} {'VDD':>6s} {'VDD':>6s} {'V':>6s} {'VDD':>6s} {'':>6s} {'VDD':>6s} {'VDD':>6s} "
        f"{'VDD':>6s} {'VDD':>6s} {'VDD':>6s} {'V':>6s}",
    ]
    for row in rows:
        lines.append(
            f"{row['victim'].name:32s} {row['bound']:6.3f} {row['recomputed']:6.3f} {row['linear']:6.3f} "
            f"{row['peak']:6.3f} {row['fraction']:6.3f} {row['fraction'] / row['bound']:6.3f} {row['other']:6.3f} "
            f"{row['together']:6.3f} {row['spef']:6.3f} {row['driven']:6.3f} {row['driven_spef']:6.3f} "
            f"{row['output']:6.3f} {row['polarity']:4s} "
            f"{row['pin']:26s}")
    lines += ["", "alignment of the worst case and peaks at each receiving pin (VDD)"]
    for row in rows:
        victim = row["victim"]
        lines.append(f"  {victim.name}: {alignment(row)}")
        lines.append("    " + ", ".join(f"{pin} {value:.3f}"
                                       for pin, value in sorted(row["pins"].items(), key=lambda item: -item[1])))
        nets = len(victim.aggressors) - bool(victim.folded_names)
        lines.append(f"    {len(victim.couplings)} SPEF capacitors to {nets} "
                     f"nets ({sum(value for _, _, value in victim.couplings):.1f} fF), {len(victim.folded_names)} "
                     f"folded neighbours ({sum(victim.folded.values()):.1f} fF, {victim.folded_total:.1f} fF placed), "
                     f"{row['cases']} cases, bound at {victim.load_names[victim.network.node(victim.bound_load)]}")
        for note in row["notes"]:
            lines.append(f"    {note}")
        if row["edge"]:
            name, cell, ratio = row["edge"]
            lines.append(f"    largest aggressor {name} driven by its {cell}: steepest slope at the coupling nodes "
                         f"{ratio:.2f} of the ramp's")
        else:
            lines.append("    largest aggressor's edge not simulated (no transistor netlist or timed input)")
    for row in differ:
        lines.append(f"FAIL: {row['victim'].name} bound {row['bound']:.3f} in the report, "
                     f"{row['recomputed']:.3f} on these inputs")
    for row in above:
        lines.append(f"FAIL: {row['victim'].name} simulated {row['fraction']:.3f} of VDD above its bound "
                     f"{row['bound']:.3f}")
    if above or differ:
        verdict = (f"SPICE GLITCH CHECK FAILED: {context.level} {context.corner}, {len(above)} of {len(rows)} "
                   f"simulated peaks above the bound, {len(differ)} bounds not reproduced")
    else:
        worst = max(rows, key=lambda row: row["fraction"] / row["bound"])
        verdict = (f"SPICE GLITCH CHECK PASSED: {context.level} {context.corner}, every simulated peak under its "
                   f"bound, largest ratio {worst['fraction'] / worst['bound']:.3f} ({worst['victim'].name})")
    lines += ["", verdict]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    for line in lines:
        if line.startswith(("victims:", "simulated peak", "under the", "run time")):
            print(f"spice glitch {context.level} {context.corner}: {line}")
        elif line.startswith("FAIL"):
            print(line)
    print(f"spice glitch {context.level} {context.corner}: report in {args.out}")
    print(verdict)
    if above or differ:
        sys.exit(1)


# ============================================================================
# Summary of several runs
# ============================================================================
def summary(paths, limit):
    total = under = above = 0
    failed = []
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CheckError(f"{path}: {error.strerror}")
        counts = {}
        for line in lines:
            match = re.match(r"(victims|simulated peak above the bound|under the \d+ % limit in simulation): (\d+)",
                             line)
            if match:
                counts[match.group(1).split()[0]] = int(match.group(2))
        if len(counts) != 3 or not lines or not lines[-1].startswith("SPICE GLITCH CHECK"):
            raise CheckError(f"{path}: no verdict")
        total += counts["victims"]
        above += counts["simulated"]
        under += counts["under"]
        if "FAILED" in lines[-1]:
            failed.append(path)
    print(f"spice glitch: {total} victims simulated, {above} above their bound, "
          f"{under} under the {limit * 100:.0f} % limit in simulation")
    if failed:
        print(f"SPICE GLITCH CHECK FAILED: {len(failed)} of {len(paths)} runs failed ({' '.join(failed)})")
        sys.exit(1)
    print(f"SPICE GLITCH CHECK PASSED: {len(paths)} runs")


def main():
    parser = argparse.ArgumentParser(description="Circuit simulation of the worst glitch victims")
    parser.add_argument("--summary", nargs="+", metavar="RESULT", help="totals and verdict of earlier runs")
    parser.add_argument("--report", help="glitch report whose worst victims are simulated")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--spef")
    parser.add_argument("--slews")
    parser.add_argument("--liberty", action="append")
    parser.add_argument("--tech-lef")
    parser.add_argument("--rules")
    parser.add_argument("--port-driver", action="append")
    parser.add_argument("--tie-prefix", default="sg13g2_tie")
    parser.add_argument("--diode-prefix", default="sg13g2_antenna")
    parser.add_argument("--limit", type=float, default=0.30)
    parser.add_argument("--work", help="folder of the decks")
    parser.add_argument("--out", help="report of this run")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=600)
    args = parser.parse_args()
    try:
        if args.summary:
            summary(args.summary, args.limit)
            return
        missing = [name for name in ("report", "def_path", "spef", "slews", "liberty", "tech_lef", "rules", "work",
                                     "out") if not getattr(args, name)]
        if missing:
            raise CheckError(f"missing options: {' '.join(missing)}")
        check(args)
    except CheckError as error:
        print(f"SPICE GLITCH CHECK FAILED: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"SPICE GLITCH CHECK FAILED: {type(error).__name__}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
