#!/usr/bin/env python3
# ============================================================================
# spice_cells.py
# Transistor-level cells and ngspice runs of the spice checks
# ============================================================================

import concurrent.futures
import hashlib
import itertools
import os
import re
import shutil
import subprocess
import sys
import threading

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from coupling import CheckError, parse_liberty


# ============================================================================
# Kit
# ============================================================================
# Model section, temperature and the cells' Liberty name of each corner
CORNERS = {
    "fast": ("mos_ff", "dio_ff", -40, "fast_1p32V_m40C"),
    "typ":  ("mos_tt", "dio_tt", 25, "typ_1p20V_25C"),
    "slow": ("mos_ss", "dio_ss", 125, "slow_1p08V_125C"),
}


def kit_paths():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    kit = os.path.join(root, "ihp-sg13g2")
    paths = {
        "spiceinit": os.path.join(kit, "libs.tech", "ngspice", ".spiceinit"),
        "models": os.path.join(kit, "libs.tech", "ngspice", "models"),
        "cells": os.path.join(kit, "libs.ref", "sg13g2_stdcell", "spice", "sg13g2_stdcell.spice"),
        "osdi": os.path.join(kit, "libs.tech", "ngspice", "osdi", "psp103.osdi"),
    }
    for name, path in paths.items():
        if not os.path.exists(path):
            raise CheckError(f"kit file missing: {path}")
    return paths


def deck_header(title, corner):
    """Title line, models and temperature of a deck at a corner."""
    if corner not in CORNERS:
        raise CheckError(f"no transistor models for corner {corner}")
    mos, diode, temperature, _ = CORNERS[corner]
    return [
        f"* {title}",
        f".lib cornerMOSlv.lib {mos}",
        f".lib cornerDIO.lib {diode}",
        ".include sg13g2_stdcell.spice",
        f".temp {temperature}",
        ".options method=gear",
    ]


# ============================================================================
# Liberty functions
# ============================================================================
class Function:
    """Boolean function of a Liberty pin: ' and ! first, then ^, then & * and space, then + |."""

    TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()])")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise CheckError(f"unparsed Liberty function '{self.text}'")
            self.tokens.append(match.group(1))
            position = match.end()
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise CheckError(f"unparsed Liberty function '{self.text}'")
        self.variables = sorted(self.names(self.tree))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        tree = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            tree = ("or", tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_xor()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                return tree
            tree = ("and", tree, self.parse_xor())

    def parse_xor(self):
        tree = self.parse_unary()
        while self.peek() == "^":
            self.take()
            tree = ("xor", tree, self.parse_unary())
        return tree

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_unary())
        token = self.take()
        if token == "(":
            tree = self.parse_or()
            if self.take() != ")":
                raise CheckError(f"unbalanced Liberty function '{self.text}'")
        elif token in ("0", "1"):
            tree = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            tree = ("var", token)
        else:
            raise CheckError(f"unparsed Liberty function '{self.text}'")
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree

    def names(self, tree):
        if tree[0] == "var":
            return {tree[1]}
        if tree[0] == "const":
            return set()
        return set().union(*(self.names(branch) for branch in tree[1:]))

    def evaluate(self, values, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "var":
            return values[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return 1 - self.evaluate(values, tree[1])
        first, second = self.evaluate(values, tree[1]), self.evaluate(values, tree[2])
        if kind == "and":
            return first & second
        if kind == "or":
            return first | second
        return first ^ second


def assignments(names):
    for values in itertools.product((0, 1), repeat=len(names)):
        yield dict(zip(names, values))


# ============================================================================
# Cells
# ============================================================================
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.capacitance = {}
        self.sequential = None


class Cells:
    """Liberty view of every cell read, and the kit's subcircuit pins of the standard cells.

    Cells named by a prefix in capacitive are taken at their pins' Liberty
    capacitance: the antenna diodes' models stall the transient solver.
    """

    def __init__(self, liberty_paths, spice_path, capacitive=("sg13g2_antenna",)):
        self.cells = {}
        self.capacitive = tuple(capacitive)
        self.voltage = None
        for path in liberty_paths:
            self.read_liberty(path)
        self.ports = {}
        with open(spice_path) as file:
            for line in file:
                words = line.split()
                if words and words[0].lower() == ".subckt":
                    self.ports[words[1]] = words[2:]

    def read_liberty(self, path):
        library = parse_liberty(path)
        if self.voltage is None:
            self.voltage = float(library.attrs.get("nom_voltage", "nan"))
        for group in library.groups:
            if group.kind != "cell":
                continue
            cell = self.cells.setdefault(group.args[0], Cell(group.args[0]))
            pins = []
            for member in group.groups:
                if member.kind == "pin":
                    pins.append((member, member.attrs.get("direction")))
                elif member.kind == "bus":
                    for pin in member.groups:
                        if pin.kind == "pin":
                            pins.append((pin, pin.attrs.get("direction", member.attrs.get("direction"))))
                    if "capacitance" in member.attrs:
                        cell.capacitance[member.args[0]] = float(member.attrs["capacitance"]) * 1e3
                elif member.kind in ("ff", "latch"):
                    cell.sequential = (member.kind, member.args, member.attrs)
            for pin, direction in pins:
                name = pin.args[0]
                if direction == "input":
                    cell.inputs.append(name)
                    values = [float(pin.attrs[key]) for key in ("capacitance", "rise_capacitance", "fall_capacitance")
                              if key in pin.attrs]
                    if values:
                        cell.capacitance[name] = min(values) * 1e3
                elif direction in ("output", "inout"):
                    cell.outputs.append(name)
                    if "function" in pin.attrs:
                        cell.functions[name] = Function(pin.attrs["function"])

    def cell(self, name):
        if name not in self.cells:
            raise CheckError(f"cell {name} is in no Liberty file read")
        return self.cells[name]

    def modelled(self, name):
        return name in self.ports and not name.startswith(self.capacitive)

    def pin_capacitance(self, cell, pin):
        """Least input capacitance in fF, None where the Liberty gives none."""
        view = self.cell(cell)
        return view.capacitance.get(pin, view.capacitance.get(pin.split("[")[0]))

    def state_pins(self, cell):
        """Liberty variables of a register's own state, and its clock, data, clear and preset functions."""
        kind, state, attrs = self.cell(cell).sequential
        clock = Function(attrs["clocked_on"] if kind == "ff" else attrs["enable"])
        data = Function(attrs["next_state"] if kind == "ff" else attrs["data_in"])
        resets = [Function(attrs[key]) for key in ("clear", "preset") if key in attrs]
        return kind, state, clock, data, resets

    def holding(self, cell, pin, value):
        """Input values that hold an output at a value, and the clock pin a register needs pulsed.

        Of the combinational states, the one with the fewest inputs turning on
        the holding side is taken (fewest ones for a low output, fewest zeros
        for a high one), which leaves the fewest transistors in parallel.
        """
        view = self.cell(cell)
        function = view.functions.get(pin)
        if function is None:
            raise CheckError(f"{cell}/{pin} has no function")
        if view.sequential and set(function.variables) & set(view.sequential[1]):
            kind, state, clock, data, resets = self.state_pins(cell)
            wanted = value if function.variables == [state[0]] else 1 - value
            ties = {}
            for reset in resets:
                found = [values for values in assignments(reset.variables) if not reset.evaluate(values)]
                if not found:
                    raise CheckError(f"{cell}: clear or preset cannot be released")
                ties.update(found[-1])
            free = [name for name in data.variables if name not in ties]
            found = [values for values in assignments(free) if data.evaluate({**ties, **values}) == wanted]
            if not found:
                raise CheckError(f"{cell}: no data input gives {wanted}")
            ties.update(min(found, key=lambda values: sum(values.values())))
            if len(clock.variables) != 1:
                raise CheckError(f"{cell}: clock function {clock.text}")
            clock_pin = clock.variables[0]
            for name in view.inputs:
                ties.setdefault(name, 0)
            ties.pop(clock_pin, None)
            return ties, clock_pin, clock.evaluate({clock_pin: 1}) == 1
        found = [values for values in assignments(function.variables) if function.evaluate(values) == value]
        if not found:
            raise CheckError(f"{cell}/{pin} is never {value}")
        on = (lambda values: sum(values.values())) if value == 0 else \
            (lambda values: sum(1 - level for level in values.values()))
        ties = dict(min(found, key=on))
        for name in view.inputs:
            ties.setdefault(name, 0)
        return ties, None, None

    def sensitizing(self, cell, pin, output):
        """States of the other inputs in which the output follows the pin, each with its sense (1 or -1)."""
        view = self.cell(cell)
        function = view.functions.get(output)
        if function is None or pin not in function.variables:
            return []
        others = [name for name in function.variables if name != pin]
        found = []
        for values in assignments(others):
            low = function.evaluate({**values, pin: 0})
            high = function.evaluate({**values, pin: 1})
            if low != high:
                ties = dict(values)
                for name in view.inputs:
                    if name != pin:
                        ties.setdefault(name, 0)
                found.append((ties, 1 if high > low else -1))
        return found

    def receiver_ties(self, cell, pin):
        """Other inputs of a receiving cell: sensitized where the cell is combinational, else at rest."""
        view = self.cell(cell)
        for output in view.outputs:
            states = self.sensitizing(cell, pin, output)
            if states:
                return states[0][0]
        ties = {name: 0 for name in view.inputs if name != pin}
        if view.sequential:
            kind, state, clock, data, resets = self.state_pins(cell)
            for function in resets + [clock]:
                for values in assignments(function.variables):
                    if not function.evaluate(values):
                        ties.update({name: level for name, level in values.items() if name != pin})
                        break
        return ties

    def instance(self, name, cell, nodes, supply="vdd"):
        """Subcircuit call with the pins' nodes; outputs not given get nodes of their own."""
        if cell not in self.ports:
            raise CheckError(f"no transistor netlist of {cell}")
        words = [f"X{name}"]
        for port in self.ports[cell]:
            if port == "VDD":
                words.append(supply)
            elif port == "VSS":
                words.append("0")
            elif port in nodes:
                words.append(nodes[port])
            elif port in self.cell(cell).outputs:
                words.append(f"{name}_{port}")
            else:
                raise CheckError(f"{cell}/{port} of {name} is not connected")
        words.append(cell)
        return " ".join(words)


def tie_nodes(ties):
    return {pin: ("vdd" if level else "0") for pin, level in ties.items()}


# ============================================================================
# ngspice runs
# ============================================================================
MEASURE = re.compile(r"^(\w+)\s*=\s*([-+.\deE]+)")


def kit_signature(paths):
    """Hash of what a deck's result depends on outside its own text."""
    digest = hashlib.sha256()
    version = subprocess.run(["ngspice", "-v"], capture_output=True, text=True, stdin=subprocess.DEVNULL)
    digest.update(version.stdout.encode())
    models = [os.path.join(paths["models"], name) for name in ("cornerMOSlv.lib", "sg13g2_moslv_mod.lib")]
    for path in [paths["spiceinit"], paths["cells"], paths["osdi"]] + models:
        with open(path, "rb") as file:
            digest.update(file.read())
    return digest.hexdigest()


class Runner:
    """Runs decks in their own folders, a few at a time, and keeps each result beside its deck.

    A deck whose text and kit are those of a finished run is not run again:
    the result file holds the hash of both.
    """

    def __init__(self, threads, timeout):
        self.paths = kit_paths()
        self.threads = threads
        self.timeout = timeout
        self.signature = kit_signature(self.paths)
        self.slots = threading.Semaphore(threads)
        self.lock = threading.Lock()
        self.runs = 0
        self.reused = 0

    def run(self, decks):
        """decks: (folder, name, text) or (folder, name, text, files it writes); returns {(folder, name): log}."""
        results = {}
        for folder in {deck[0] for deck in decks}:
            os.makedirs(folder, exist_ok=True)
            target = os.path.join(folder, ".spiceinit")
            shutil.copyfile(self.paths["spiceinit"], target + ".new")
            os.replace(target + ".new", target)
        with concurrent.futures.ThreadPoolExecutor(max_workers=self.threads) as pool:
            futures = {pool.submit(self.one, *deck): deck[:2] for deck in decks}
            for future in concurrent.futures.as_completed(futures):
                results[futures[future]] = future.result()
        return results

    def one(self, folder, name, text, products=()):
        os.makedirs(folder, exist_ok=True)
        digest = hashlib.sha256((text + self.signature).encode()).hexdigest()
        deck = os.path.join(folder, f"{name}.sp")
        log = os.path.join(folder, f"{name}.log")
        done = os.path.join(folder, f"{name}.done")
        if os.path.exists(done) and os.path.exists(log) and \
                all(os.path.exists(os.path.join(folder, product)) for product in products):
            with open(done) as file:
                if file.read().strip() == digest:
                    with self.lock:
                        self.reused += 1
                    with open(log) as file:
                        return file.read()
        if os.path.exists(done):
            os.remove(done)
        with open(deck, "w") as file:
            file.write(text)
        environment = dict(os.environ, PDK="ihp-sg13g2", OMP_NUM_THREADS="1")
        try:
            with self.slots, open(log, "w") as output:
                status = subprocess.run(["ngspice", f"{name}.sp"], cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                        stdin=subprocess.DEVNULL, env=environment, timeout=self.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{deck}: ngspice ran over {self.timeout} s")
        with open(log) as file:
            output = file.read()
        if status != 0 or not re.search(r"^ngspice-\S+ done", output, re.M):
            raise CheckError(f"{deck}: ngspice ended with {status}, see {log}")
        for line in output.splitlines():
            if re.search(r"^(Error|ERROR)\b|failed!|singular matrix|Timestep too small", line):
                raise CheckError(f"{deck}: {line.strip()}")
        with open(done, "w") as file:
            file.write(digest + "\n")
        with self.lock:
            self.runs += 1
        return output


def measures(log, names, where):
    """Values of the named measurements in a log; a missing one fails."""
    found = {}
    for line in log.splitlines():
        match = MEASURE.match(line.strip())
        if match:
            found[match.group(1).lower()] = float(match.group(2))
    missing = [name for name in names if name.lower() not in found]
    if missing:
        raise CheckError(f"{where}: no measurement {', '.join(missing[:5])}{' ...' if len(missing) > 5 else ''}")
    return {name: found[name.lower()] for name in names}


def read_waveform(path, count):
    """Columns of a wrdata file: time and value pairs of count vectors."""
    rows = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) != 2 * count:
                raise CheckError(f"{path}: unparsed line")
            rows.append([float(word) for word in words])
    if not rows:
        raise CheckError(f"{path}: no samples")
    return rows
