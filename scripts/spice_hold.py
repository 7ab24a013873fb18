#!/usr/bin/env python3
# ============================================================================
# spice_hold.py
# Circuit simulation of the worst crosstalk-aware hold paths
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import sys
import time

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import glitch
from coupling import CheckError, normal, read_slews
from spice_cells import Cells, Runner, assignments, deck_header, kit_paths, measures, read_waveform, tie_nodes

# Input crossing of every stage deck, and of a register's launching edge
START = 300.0
LAUNCH = 500.0
# Common aggressor starts tried across the victim's edge
COMMON_STEPS = 7
# Aggressors shifted one by one: at least this share of the net's coupling, at most this many
SINGLE_SHARE = 0.05
SINGLE_MOST = 4
SINGLE_STEPS = 2
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")


# ============================================================================
# Router's paths
# ============================================================================
class Point:
    def __init__(self, numbers, edge, pin, cell):
        self.edge = edge
        self.pin = pin
        self.cell = cell
        self.time = numbers[-1]
        self.delay = numbers[-2]
        self.slew = numbers[-3] if len(numbers) >= 3 else None
        self.load = numbers[-4] if len(numbers) >= 5 else None
        self.net = None


class Reading:
    """One reading of a path: its start, data points and arrival."""

    def __init__(self, lines, where):
        self.start = None
        self.points = []
        self.arrival = None
        inside = False
        for line in lines:
            words = line.split()
            if "clock network delay" in line and not inside and self.start is None:
                self.start = float(words[1])
                inside = True
                continue
            if "input external delay" in line and inside:
                self.start = float(words[1])
                continue
            if not inside:
                continue
            if line.strip().endswith("data arrival time"):
                self.arrival = float(words[0])
                break
            if line.strip().endswith("(net)"):
                if not self.points:
                    raise CheckError(f"{where}: net before any pin")
                self.points[-1].net = words[0]
                continue
            edges = [index for index, word in enumerate(words) if word in ("^", "v")]
            if not edges:
                raise CheckError(f"{where}: unparsed line '{line.strip()}'")
            index = edges[0]
            if index + 2 >= len(words) + 1 or not words[-1].startswith("("):
                raise CheckError(f"{where}: unparsed line '{line.strip()}'")
            numbers = [float(word) for word in words[:index]]
            self.points.append(Point(numbers, words[index], words[index + 1], words[-1].strip("()")))
        if self.start is None or self.arrival is None or len(self.points) < 2:
            raise CheckError(f"{where}: no data path")


class Path:
    def __init__(self, header, readings, where):
        match = re.match(r"path (\d+) (worst|hold_cell) (\w+) (\w+) (-?[\d.]+) (\S+) -> (\S+)$", header)
        if not match:
            raise CheckError(f"{where}: unparsed header '{header}'")
        self.number = int(match.group(1))
        self.kind = match.group(2).replace("_", " ")
        self.level = match.group(3)
        self.mode = match.group(4)
        self.slack = float(match.group(5))
        self.start = match.group(6)
        self.end = match.group(7)
        self.crosstalk = readings["crosstalk"]
        self.tables = readings["tables"]
        pins = [point.pin for point in self.crosstalk.points]
        if pins != [point.pin for point in self.tables.points]:
            raise CheckError(f"{where}: the two readings of path {self.number} pass other pins")
        self.name = f"{self.level}.{self.mode}.{self.number}"


def read_paths(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    if not lines or not lines[0].startswith("spice paths "):
        raise CheckError(f"{path}: not a path file")
    found = []
    header = None
    reading = None
    readings = {}
    body = []
    for number, line in enumerate(lines[1:], 2):
        if line.startswith("path "):
            header, readings, reading, body = line, {}, None, []
        elif line.startswith("reading "):
            if reading:
                readings[reading] = Reading(body, f"{path}:{number}")
            reading, body = line.split()[1], []
        elif line.startswith("end path"):
            readings[reading] = Reading(body, f"{path}:{number}")
            if set(readings) != {"crosstalk", "tables"}:
                raise CheckError(f"{path}:{number}: a path without both readings")
            found.append(Path(header, readings, f"{path}:{number}"))
            header = reading = None
        elif reading:
            body.append(line)
    if header is not None:
        raise CheckError(f"{path}: last path not ended")
    if not found:
        raise CheckError(f"{path}: no paths")
    return found


# ============================================================================
# Stages
# ============================================================================
class Stage:
    """A driving cell from its input (or clock) pin through its net to the next pin of the path."""

    def __init__(self, path, index, driver_input, driver_output, load, table_points):
        self.path = path
        self.index = index
        self.input = driver_input
        self.output = driver_output
        self.load = load
        self.net = driver_output.net
        # An input port's stage runs from the port, where the router's driving cell has put its edge.
        start = driver_output.time if driver_input is None else driver_input.time
        self.crosstalk_delay = load.time - start
        table_input, table_output, table_load = table_points
        table_start = table_output.time if table_input is None else table_input.time
        self.table_delay = table_load.time - table_start
        self.rising = driver_output.edge == "^"


def stages_of(path):
    points = path.crosstalk.points
    tables = {point.pin: point for point in path.tables.points}
    stages = []
    position = 0
    if points[0].cell == "in":
        driver_input, output = None, points[0]
        position = 1
    else:
        driver_input, output = points[0], points[1]
        position = 2
    while True:
        if output.net is None or position >= len(points):
            raise CheckError(f"path {path.name}: no net or load after {output.pin}")
        load = points[position]
        stages.append(Stage(path, len(stages), driver_input, output, load,
                            (None if driver_input is None else tables[driver_input.pin], tables[output.pin],
                             tables[load.pin])))
        if position == len(points) - 1:
            return stages
        if position + 1 >= len(points):
            raise CheckError(f"path {path.name}: ends on a driver")
        driver_input, output = load, points[position + 1]
        position += 2


def stages_start(path):
    """The router's time at the first simulated pin: the launching clock pin, or the input port."""
    first = path.crosstalk.points[0]
    return first.time if first.cell == "in" else path.crosstalk.start


def split_pin(pin):
    """Instance and pin name of a router pin; ports have no instance."""
    if "/" not in pin:
        return None, pin
    instance, _, name = pin.rpartition("/")
    return instance, name


# ============================================================================
# Stage decks
# ============================================================================
class Context:
    pass


class StageNet:
    """The extracted net of a stage, its driver and load nodes, and its aggressors."""

    def __init__(self, context, stage):
        self.stage = stage
        level = stage.path.level
        net_name = stage.net
        prefix = ""
        if level == "flat":
            head = net_name.split("/", 1)[0]
            if head in PARTITIONS:
                prefix = head + "/"
                net_name = net_name[len(prefix):]
                level = "part"
            else:
                level = "top"
            for pin in [stage.output.pin, stage.load.pin]:
                if not pin.startswith(prefix) and prefix:
                    raise CheckError(f"{stage.path.name}: stage {stage.index} crosses the partition boundary")
        self.level = level
        self.extraction = context.extractions[level]
        self.coupled = context.coupled[level]
        self.quiet = context.quiet[level]
        self.slope = context.slope[level]
        net_name = normal(net_name)
        if net_name not in self.extraction.nets:
            raise CheckError(f"{stage.path.name}: net {net_name} is not in the {level} extraction")
        self.net = self.extraction.nets[net_name]
        self.name = net_name

        names = {self.extraction.node_name(node): node for kind, node, direction, cell in self.net.conns}
        driver = stage.output.pin[len(prefix):]
        load = stage.load.pin[len(prefix):]
        if stage.output.cell == "in":
            driver = split_pin(driver)[1]
        if stage.load.cell == "out":
            load = split_pin(load)[1]
        for pin in (driver, load):
            if pin not in names:
                raise CheckError(f"{stage.path.name}: pin {pin} is not on net {net_name}")
        self.driver_node = names[driver]
        self.load_node = names[load]

        merged = {}

        def root(node):
            while merged.get(node, node) != node:
                node = merged[node]
            return node

        for first, second, ohms in self.net.resistors:
            if ohms <= 0 and root(first) != root(second):
                merged[root(first)] = root(second)
        self.root = root
        self.index = {}
        for node in [conn[1] for conn in self.net.conns] + list(self.net.ground) + \
                [entry[0] for entry in self.coupled.get(net_name, [])] + \
                [node for resistor in self.net.resistors for node in resistor[:2]]:
            self.index.setdefault(root(node), len(self.index))
        own = [entry for entry in self.coupled.get(net_name, []) if entry[1] not in self.quiet]
        self.aggressors = sorted({entry[1] for entry in own})
        position = {name: number for number, name in enumerate(self.aggressors)}
        self.couplings = [(self.node(node), position[other], value) for node, other, value, _ in own]
        self.quiet_caps = [(self.node(node), value) for node, other, value, _ in self.coupled.get(net_name, [])
                           if other in self.quiet]
        self.lengths = [1e3 / self.slope[name] for name in self.aggressors]
        totals = numpy.zeros(len(self.aggressors))
        for _, aggressor, value in self.couplings:
            totals[aggressor] += value
        self.totals = totals

    def node(self, name):
        return self.index[self.root(name)]

    def lines(self, context, notes):
        """Wires, capacitors and receiving cells; aggressors at ports a0..; the driver's pin at the driver node."""
        lines = []
        for number, (first, second, ohms) in enumerate(self.net.resistors):
            a, b = self.node(first), self.node(second)
            if ohms > 0 and a != b:
                lines.append(f"R{number} n{a} n{b} {ohms:.6g}")
        ground = {}
        for node, value in self.net.ground.items():
            ground[self.node(node)] = ground.get(self.node(node), 0.0) + value
        for node, value in sorted(ground.items()):
            lines.append(f"Cg{node} n{node} 0 {value:.6g}f")
        for number, (node, value) in enumerate(self.quiet_caps):
            lines.append(f"Cq{number} n{node} 0 {value:.6g}f")
        for number, (node, aggressor, value) in enumerate(self.couplings):
            lines.append(f"Cc{number} n{node} a{aggressor} {value:.6g}f")
        cells = context.cells
        pins_total = sum(cells.pin_capacitance(cell, node.split(":", 1)[1]) or 0.0
                         for kind, node, direction, cell in self.net.conns
                         if kind == "*I" and direction in ("I", "B") and cell and cell in cells.cells)
        for number, (kind, node, direction, cell) in enumerate(self.net.conns):
            index = self.node(node)
            if kind == "*I" and direction in ("I", "B"):
                pin = node.split(":", 1)[1]
                if cell and cells.modelled(cell) and not cells.cell(cell).sequential:
                    nodes = tie_nodes(cells.receiver_ties(cell, pin))
                    nodes[pin] = f"n{index}"
                    lines.append(cells.instance(f"r{number}", cell, nodes))
                    continue
                value = cells.pin_capacitance(cell, pin) if cell and cell in cells.cells else None
                if value is None:
                    raise CheckError(f"{self.name}: receiving pin {node} ({cell}) has no netlist and no capacitance")
                lines.append(f"Cr{number} n{index} 0 {value:.6g}f")
                notes.add(f"{cell} pins as their Liberty capacitance")
            elif kind == "*P" and direction in ("O", "B"):
                # An output port takes the load that the router gives the driver beyond the net and its pins.
                wire = sum(self.net.ground.values()) + sum(entry[2] for entry in self.coupled.get(self.name, []))
                load = max(0.0, self.stage.output.load * 1e3 - wire - pins_total) if self.stage.output.load else 0.0
                lines.append(f"Cp{number} n{index} 0 {load:.6g}f")
                notes.add(f"output port {self.extraction.node_name(node)} loaded with {load:.1f} fF")
        return lines


class StageDeck:
    """Decks of one stage: the driving cell on an input waveform, its net, aggressor ramps at the ports."""

    def __init__(self, context, stage, notes):
        self.context = context
        self.stage = stage
        self.net = StageNet(context, stage)
        self.notes = notes
        cells = context.cells
        vdd = context.vdd
        if stage.output.cell == "in":
            cell, pin = context.drivers.port(split_pin(stage.output.pin)[1])
            self.cell = cell
            self.pin_in = cells.cell(cell).inputs[0]
            self.pin_out = pin
            self.register = False
        else:
            self.cell = stage.output.cell
            self.pin_in = split_pin(stage.input.pin)[1]
            self.pin_out = split_pin(stage.output.pin)[1]
            view = cells.cell(self.cell)
            function = view.functions.get(self.pin_out)
            self.register = bool(view.sequential and function and set(function.variables) & set(view.sequential[1]))
        if not cells.modelled(self.cell):
            raise CheckError(f"{stage.path.name}: no transistor netlist of {self.cell}")
        if self.register:
            self.states = [self.launch_state()]
        else:
            rising_in = (stage.input.edge == "^") if stage.input else stage.rising
            sense = 1 if rising_in == stage.rising else -1
            self.states = [ties for ties, found in cells.sensitizing(self.cell, self.pin_in, self.pin_out)
                           if found == sense]
            if not self.states:
                raise CheckError(f"{stage.path.name}: {self.cell} has no state with {self.pin_in} to "
                                 f"{self.pin_out} of that sense")
        self.start = LAUNCH if self.register else START
        self.vdd = vdd

    def launch_state(self):
        """Data inputs before and after the launching edge, and the clock pin."""
        cells = self.context.cells
        kind, state, clock, data, resets = cells.state_pins(self.cell)
        function = cells.cell(self.cell).functions[self.pin_out]
        wanted = 1 if self.stage.rising else 0
        if function.variables != [state[0]]:
            wanted = 1 - wanted
        ties = {}
        for reset in resets:
            ties.update([values for values in assignments(reset.variables) if not reset.evaluate(values)][-1])
        free = [name for name in data.variables if name not in ties]
        pairs = []
        for before in assignments(free):
            for after in assignments(free):
                if data.evaluate({**ties, **before}) == 1 - wanted and data.evaluate({**ties, **after}) == wanted:
                    pairs.append((sum(before[name] != after[name] for name in free), before, after))
        if not pairs or kind != "ff":
            raise CheckError(f"{self.stage.path.name}: cannot launch {self.cell}")
        _, before, after = min(pairs, key=lambda pair: pair[0])
        self.clock_pin = clock.variables[0]
        self.clock_rising = clock.evaluate({self.clock_pin: 1}) == 1
        for name in cells.cell(self.cell).inputs:
            if name not in ties and name not in free and name != self.clock_pin:
                ties[name] = 0
        return {"ties": ties, "before": before, "after": after}

    def subcircuit(self, number, state):
        cells = self.context.cells
        ports = " ".join(f"a{index}" for index in range(len(self.net.aggressors)))
        lines = [f".subckt stage{number} vdd in {ports}"]
        lines += self.net.lines(self.context, self.notes)
        driver = self.net.node(self.net.driver_node)
        if self.register:
            nodes = tie_nodes(state["ties"])
            for name in state["before"]:
                nodes[name] = f"d_{name}"
            nodes[self.clock_pin] = "in"
            vdd = f"{self.vdd:.4g}"
            for name in state["before"]:
                first = vdd if state["before"][name] else "0"
                second = vdd if state["after"][name] else "0"
                lines.append(f"Vd_{name} d_{name} 0 PWL(0 {first} {LAUNCH / 2:.1f}p {first} "
                             f"{LAUNCH / 2 + 10:.1f}p {second})")
        else:
            nodes = tie_nodes(state)
            nodes[self.pin_in] = "in"
        nodes[self.pin_out] = f"n{driver}"
        lines.append(cells.instance("drv", self.cell, nodes))
        lines.append(".ends")
        return lines

    def input_source(self, number, waveform):
        points = " ".join(f"{moment:.4f}p {value:.5g}" for moment, value in waveform)
        return f"Vin{number} in{number} 0 PWL({points})"

    def deck(self, title, cases, waveform, record=None):
        """cases: (state index, aggressor starts in ps or None for quiet aggressors)."""
        vdd = self.vdd
        lines = deck_header(title, self.context.corner)
        lines.append(f"Vdd vdd 0 {vdd:.4g}")
        for number in sorted({case[0] for case in cases}):
            lines += self.subcircuit(number, self.states[number])
        lines.append(self.input_source(0, waveform))
        first, last = (0.0, vdd) if self.stage.rising else (vdd, 0.0)
        load = self.net.node(self.net.load_node)
        driver = self.net.node(self.net.driver_node)
        names = []
        latest = self.start
        # Cases share the ramps they have in common, which keeps the deck's sources and breakpoints few.
        ramps = {}
        for number, (state, starts) in enumerate(cases):
            sources = []
            for aggressor in range(len(self.net.aggressors)):
                if starts is None:
                    sources.append("0")
                    continue
                begin = round(starts[aggressor], 3)
                end = round(begin + self.net.lengths[aggressor], 3)
                latest = max(latest, end)
                if (begin, end) not in ramps:
                    ramps[(begin, end)] = f"s{len(ramps)}"
                    lines.append(f"Va{len(ramps)} {ramps[(begin, end)]} 0 "
                                 f"PWL(0 {first:.4g} {begin:.3f}p {first:.4g} {end:.3f}p {last:.4g})")
                sources.append(ramps[(begin, end)])
            lines.append(f"X{number} vdd in0 {' '.join(sources)} stage{state}")
            edge = "RISE" if self.stage.rising else "FALL"
            names.append(f"t{number}")
            lines.append(f".meas tran t{number} WHEN v(x{number}.n{load})={vdd / 2:.4g} {edge}=LAST")
            if self.stage.input is None:
                names.append(f"r{number}")
                lines.append(f".meas tran r{number} WHEN v(x{number}.n{driver})={vdd / 2:.4g} {edge}=LAST")
            names.append(f"e{number}")
        stop = max(latest, self.start) + max(2 * (abs(self.stage.table_delay) + 2 * (self.stage.load.slew or 0)) * 1e3,
                                             400.0)
        for number in range(len(cases)):
            lines.append(f".meas tran e{number} FIND v(x{number}.n{load}) AT={stop - 1:.2f}p")
        control = ["run"]
        if record:
            control.append(f"wrdata {record} v(x0.n{load})")
        lines += [f".tran 0.1p {stop:.2f}p 0 5p", ".control"] + control + \
            ["quit", ".endc", ".end"]
        return "\n".join(lines) + "\n", names

    def arrival(self, values, number):
        """Last crossing of half VDD in ps after the input's, or None where the load did not settle."""
        final = values[f"e{number}"]
        if abs(final - (self.vdd if self.stage.rising else 0.0)) > 0.1 * self.vdd:
            return None
        if self.stage.input is None:
            return (values[f"t{number}"] - values[f"r{number}"]) * 1e12
        return values[f"t{number}"] * 1e12 - self.start


# ============================================================================
# Waveforms
# ============================================================================
def ramp(start, length, rising, vdd):
    """Input edge of a chain's first stage with its half-way point at start."""
    first, last = (0.0, vdd) if rising else (vdd, 0.0)
    return [(0.0, first), (start - length / 2, first), (start + length / 2, last)]


def clock_edges(rising, length, vdd):
    """An edge to take the old data, then the launching edge at LAUNCH."""
    low, high = (0.0, vdd) if rising else (vdd, 0.0)
    return [(0.0, low), (50.0, low), (50.0 + length, high), (LAUNCH / 3, high), (LAUNCH / 3 + length, low),
            (LAUNCH - length / 2, low), (LAUNCH + length / 2, high)]


def carried(path, rising, vdd):
    """A recorded load waveform, shifted so that its last half-way crossing falls at START."""
    rows = read_waveform(path, 1)
    times = numpy.array([row[0] for row in rows]) * 1e12
    values = numpy.array([row[1] for row in rows])
    above = values > vdd / 2
    changes = numpy.nonzero(above[1:] != above[:-1])[0]
    if not len(changes):
        raise CheckError(f"{path}: the load never crosses half VDD")
    index = int(changes[-1])
    crossing = times[index] + (vdd / 2 - values[index]) * (times[index + 1] - times[index]) / \
        (values[index + 1] - values[index])
    shift = START - crossing
    keep = times + shift >= 1.0
    # Every corner of a PWL source is a breakpoint of the next deck, so the
    # waveform keeps a point only where it has moved 5 mV or stood 50 ps.
    points = [(0.0, float(values[keep][0]))]
    for moment, value in zip(times[keep] + shift, values[keep]):
        if abs(value - points[-1][1]) > 0.005 or moment > points[-1][0] + 50.0:
            points.append((float(moment), float(value)))
    return points


# ============================================================================
# Chains
# ============================================================================
def chain(context, path, stages, crosstalk, runner_results):
    """Stages of one path in order, each on the previous stage's recorded load waveform.

    A generator: yields lists of decks and receives their logs. Quiet chains
    hold every aggressor at rest; crosstalk chains switch them with the
    victim's edge and keep the alignment that gives the earliest arrival.
    """
    kind = "crosstalk" if crosstalk else "quiet"
    folder = os.path.join(context.args.work, re.sub(r"[^\w.-]", "_", path.name), kind)
    vdd = context.vdd
    results = []
    waveform = None
    for stage in stages:
        notes = set()
        deck = StageDeck(context, stage, notes)
        if stage.index == 0:
            if deck.register:
                slew = (stage.input.slew or 0.05) * 1e3 / 0.6
                waveform = clock_edges(deck.clock_rising, slew, vdd)
            elif stage.input is None:
                waveform = ramp(START, 1.0, stage.rising, vdd)
            else:
                rising = stage.input.edge == "^"
                waveform = ramp(START, (stage.input.slew or 0.02) * 1e3 / 0.6, rising, vdd)
        title = f"hold path {path.name}, stage {stage.index} {stage.output.pin}, {kind}"
        prefix = f"s{stage.index}"
        window = window_of(stage, deck)

        # The fastest state of the other inputs, aggressors at rest
        cases = [(state, None) for state in range(len(deck.states))]
        best = yield from trials(deck, folder, f"{prefix}_states", title, cases, waveform)
        label = "no aggressors" if crosstalk else "aggressors at rest"
        if crosstalk and deck.net.aggressors:
            state = best[1][0]
            cases = []
            for step in range(COMMON_STEPS):
                centre = window[0] + (window[1] - window[0]) * step / (COMMON_STEPS - 1)
                cases.append((state, [centre - length / 2 for length in deck.net.lengths]))
            best = yield from trials(deck, folder, f"{prefix}_common", title, cases, waveform)

            order = [int(index) for index in numpy.argsort(-deck.net.totals)
                     if deck.net.totals[index] >= SINGLE_SHARE * deck.net.totals.sum()][:SINGLE_MOST]
            span = (window[1] - window[0]) / 2
            state, base = best[1]
            cases = []
            for aggressor in order:
                for step in range(-SINGLE_STEPS, SINGLE_STEPS + 1):
                    if step:
                        starts = list(base)
                        starts[aggressor] += span * step / SINGLE_STEPS
                        cases.append((state, starts))
            singles = []
            if cases:
                singles = yield from trials(deck, folder, f"{prefix}_single", title, cases, waveform, every=True)
            combined = list(base)
            for aggressor in order:
                tried = [(arrival, starts) for arrival, (_, starts) in singles
                         if arrival is not None and starts[aggressor] != base[aggressor]]
                if tried:
                    arrival, starts = min(tried, key=lambda item: item[0])
                    if arrival < best[0]:
                        combined[aggressor] = starts[aggressor]
            candidates = [best]
            if combined != base:
                found = yield from trials(deck, folder, f"{prefix}_combined", title, [(state, combined)], waveform)
                candidates.append(found)
            candidates += [item for item in singles if item[0] is not None]
            best = min(candidates, key=lambda item: item[0])
            label = alignment(deck, best[1][1])

        # The chosen case again, with its load waveform recorded for the next stage
        record = f"{prefix}_wave.txt"
        text, names = deck.deck(title + ", chosen", [best[1]], waveform, record=record)
        logs = yield [(folder, f"{prefix}_chosen", text, [record])]
        values = measures(logs[(folder, f"{prefix}_chosen")], names, f"{path.name} {prefix}_chosen")
        delay = deck.arrival(values, 0)
        if delay is None:
            raise CheckError(f"{path.name}: stage {stage.index} did not settle")
        results.append({"stage": stage, "delay": delay, "label": label, "notes": notes, "deck": deck})
        waveform = carried(os.path.join(folder, record), stage.rising, vdd)
    runner_results[(path.name, kind)] = results


def window_of(stage, deck):
    """Span of the victim's edge, input half-way to output settled, by the tables, in ps."""
    before = (stage.input.slew if stage.input is not None and stage.input.slew else 0.02) * 1e3
    after = (max(stage.table_delay, 0.0) + (stage.load.slew or 0.05)) * 1e3
    return deck.start - before, deck.start + after


def alignment(deck, starts):
    order = [int(index) for index in numpy.argsort(-deck.net.totals)[:2]]
    parts = [f"{deck.net.aggressors[index]} {starts[index] + deck.net.lengths[index] / 2 - deck.start:+.0f}"
             for index in order]
    return "aggressor edges at " + ", ".join(parts) + " ps from the input"


def trials(deck, folder, name, title, cases, waveform, every=False):
    """Runs cases in one deck; the earliest settled arrival and its case, or all of them."""
    text, names = deck.deck(title, cases, waveform)
    logs = yield [(folder, name, text, [])]
    values = measures(logs[(folder, name)], names, f"{title} {name}")
    found = [(deck.arrival(values, number), case) for number, case in enumerate(cases)]
    if every:
        return found
    settled = [item for item in found if item[0] is not None]
    if not settled:
        raise CheckError(f"{title}: no case settled at the load")
    return min(settled, key=lambda item: item[0])


def drive(runner, generators):
    """Runs every chain in a thread of its own; the runner keeps to its count of ngspice runs."""

    def follow(generator):
        decks = next(generator, None)
        while decks is not None:
            logs = runner.run(decks)
            try:
                decks = generator.send(logs)
            except StopIteration:
                decks = None

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(generators)) as pool:
        for future in [pool.submit(follow, generator) for generator in generators]:
            future.result()


# ============================================================================
# Check
# ============================================================================
def load(args):
    context = Context()
    context.args = args
    context.corner = "fast"
    context.cells = Cells(args.liberty, kit_paths()["cells"], capacitive=(args.diode_prefix,))
    context.vdd = context.cells.voltage
    libraries = [glitch.DriverLibrary(path) for path in args.liberty[:1]]
    log_span = libraries[0].log_span
    context.drivers = glitch.Drivers(libraries, glitch.parse_port_drivers(args.port_driver), args.tie_prefix,
                                     args.diode_prefix)
    context.extractions, context.coupled, context.quiet, context.slope = {}, {}, {}, {}
    for level, spef, slews_path in (("part", args.part_spef, args.part_slews), ("top", args.top_spef, args.top_slews)):
        extraction = glitch.Extraction(spef)
        context.extractions[level] = extraction
        context.coupled[level] = extraction.couplings()
        quiet = set()
        for name, net in extraction.nets.items():
            if any(kind == "*I" and direction == "O" and cell and cell.startswith(args.tie_prefix)
                   for kind, node, direction, cell in net.conns):
                quiet.add(name)
        context.quiet[level] = quiet
        slews = read_slews(slews_path)
        fastest = min(slews.values())
        context.slope[level] = {name: log_span / slews.get(name, fastest) for name in extraction.nets}
    return context


def choose(args):
    """Worst paths of each level over both modes, one a end point, and the hold cell's path."""
    chosen = []
    for level, count, files in (("part", args.part_count, args.part_paths), ("top", args.top_count, args.top_paths),
                                ("flat", args.flat_count, args.flat_paths)):
        paths = [path for name in files or [] for path in read_paths(name)]
        ordinary = sorted((path for path in paths if path.kind == "worst"), key=lambda path: path.slack)
        seen = set()
        for path in ordinary:
            if path.end not in seen and len(seen) < count:
                seen.add(path.end)
                chosen.append(("worst", path))
        if count and len(seen) < count:
            raise CheckError(f"{len(seen)} {level} paths found, {count} wanted")
        extra = sorted((path for path in paths if path.kind == "hold cell"), key=lambda path: path.slack)
        if extra:
            chosen.append(("hold cell", extra[0]))
    return chosen


def check(args):
    started = time.time()
    chosen = choose(args)
    context = load(args)
    runner = Runner(args.threads, args.timeout)
    loaded = time.time() - started
    results = {}
    generators = []
    for _, path in chosen:
        stages = stages_of(path)
        for crosstalk in (False, True):
            generators.append(chain(context, path, stages, crosstalk, results))
    drive(runner, generators)
    write_report(args, context, chosen, results, runner, time.time() - started, loaded)


def write_report(args, context, chosen, results, runner, elapsed, loaded):
    lines = [
        "spice hold of the worst crosstalk-aware hold paths, fast corner",
        f"  paths       {' '.join((args.part_paths or []) + (args.top_paths or []) + (args.flat_paths or []))}",
        f"  parasitics  {args.part_spef} {args.top_spef}",
        f"  decks       {args.work}",
        "",
        f"paths: {len(chosen)}",
        f"ngspice runs: {runner.runs} run, {runner.reused} reused",
        f"run time: {elapsed:.0f} s ({loaded:.0f} s reading the parasitics)",
        "",
        "Arrivals are at the end point in ns. Tables and crosstalk are the router's",
        "readings with -coupling 1 and 2. Quiet is the simulation with every aggressor",
        "at rest, crosstalk the earliest simulated arrival with the aggressors switching",
        "with the victim. Both simulations start at the router's time at the launching",
        "register's clock pin or at the input port, whose driving cell is the router's.",
        "",
        f"{'path':14s} {'kind':9s} {'slack':>7s} {'tables':>7s} {'xtalk':>7s} {'quiet':>7s} {'sim xt':>7s} "
        f"{'margin':>7s}  end point",
    ]
    failed = []
    details = []
    for kind, path in chosen:
        quiet = results[(path.name, "quiet")]
        coupled = results[(path.name, "crosstalk")]
        start = stages_start(path)
        quiet_arrival = start + sum(item["delay"] for item in quiet) / 1e3
        coupled_arrival = start + sum(item["delay"] for item in coupled) / 1e3
        margin = coupled_arrival - path.crosstalk.arrival
        if path.crosstalk.arrival > coupled_arrival:
            failed.append(path)
        lines.append(f"{path.name:14s} {kind:9s} {path.slack:7.4f} {path.tables.arrival:7.4f} "
                     f"{path.crosstalk.arrival:7.4f} {quiet_arrival:7.4f} {coupled_arrival:7.4f} {margin:+7.4f}  "
                     f"{path.end}")
        details.append("")
        details.append(f"path {path.name} ({kind}): {path.start} -> {path.end}, stage delays in ns")
        details.append(f"  {'stage':44s} {'cell':22s} {'tables':>7s} {'xtalk':>7s} {'quiet':>7s} {'sim xt':>7s}  "
                       f"aggressors and alignment")
        for plain, noisy in zip(quiet, coupled):
            stage = plain["stage"]
            net = noisy["deck"].net
            coupling = sum(net.totals)
            details.append(f"  {stage.output.pin + ' ' + stage.output.edge:44s} {noisy['deck'].cell:22s} "
                           f"{stage.table_delay:7.4f} {stage.crosstalk_delay:7.4f} {plain['delay'] / 1e3:7.4f} "
                           f"{noisy['delay'] / 1e3:7.4f}  {len(net.aggressors)} on {coupling:.1f} fF: "
                           f"{noisy['label']}")
            for note in sorted(plain["notes"] | noisy["notes"]):
                details.append(f"    {note}")
    lines += details

    # Stages that the circuit hastens more than the router, and the hold cell's own stage
    faster = []
    for kind, path in chosen:
        for item in results[(path.name, "crosstalk")]:
            stage = item["stage"]
            if item["delay"] / 1e3 < stage.crosstalk_delay:
                faster.append((stage.crosstalk_delay - item["delay"] / 1e3, path, stage))
    lines.append("")
    lines.append(f"stages simulated faster with crosstalk than the router reads them: {len(faster)} of "
                 f"{sum(len(results[(path.name, 'crosstalk')]) for _, path in chosen)}")
    for gap, path, stage in sorted(faster, key=lambda item: -item[0]):
        lines.append(f"  {path.name} {stage.output.pin} by {gap:.4f} ns")
    for kind, path in chosen:
        if kind != "hold cell":
            continue
        for plain, noisy in zip(results[(path.name, "quiet")], results[(path.name, "crosstalk")]):
            stage = plain["stage"]
            if re.match(r"(.*/)?si_hold_", stage.output.pin):
                cell = split_pin(stage.output.pin)[0]
                lines.append(f"hold cell {cell} ({noisy['deck'].cell}) before {stage.load.pin}: "
                             f"tables {stage.table_delay:.4f} ns, router with crosstalk {stage.crosstalk_delay:.4f} ns, "
                             f"simulated {plain['delay'] / 1e3:.4f} ns quiet and {noisy['delay'] / 1e3:.4f} ns "
                             f"with its aggressors")
    for path in failed:
        lines.append(f"FAIL: {path.name} router's crosstalk arrival {path.crosstalk.arrival:.4f} ns later than the "
                     f"simulated earliest arrival")
    if failed:
        verdict = (f"SPICE HOLD CHECK FAILED: {len(failed)} of {len(chosen)} paths read later by the router "
                   f"than simulated")
    else:
        verdict = (f"SPICE HOLD CHECK PASSED: the router's crosstalk arrival is no later than simulated on "
                   f"{len(chosen)} paths")
    lines += ["", verdict]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    for line in lines:
        if line.startswith(("paths:", "run time", "FAIL")):
            print(f"spice hold: {line}" if not line.startswith("FAIL") else line)
    print(f"spice hold: report in {args.out}")
    print(verdict)
    if failed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Circuit simulation of the worst crosstalk-aware hold paths")
    parser.add_argument("--part-paths", action="append", help="path file of the partition (repeatable, one a mode)")
    parser.add_argument("--top-paths", action="append")
    parser.add_argument("--flat-paths", action="append")
    parser.add_argument("--part-count", type=int, default=3)
    parser.add_argument("--top-count", type=int, default=2)
    parser.add_argument("--flat-count", type=int, default=1)
    parser.add_argument("--part-spef", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--part-slews", required=True)
    parser.add_argument("--top-slews", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="cell Liberty first")
    parser.add_argument("--port-driver", action="append")
    parser.add_argument("--tie-prefix", default="sg13g2_tie")
    parser.add_argument("--diode-prefix", default="sg13g2_antenna")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=600)
    args = parser.parse_args()
    try:
        check(args)
    except CheckError as error:
        print(f"SPICE HOLD CHECK FAILED: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"SPICE HOLD CHECK FAILED: {type(error).__name__}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
