#!/usr/bin/env python3
# ============================================================================
# buffer_depth.py
# Deepest buffer chain on the data nets of a netlist
# ============================================================================

import argparse
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"\s*({NAME})\s+(?:#\s*\(.*?\)\s*)?({NAME})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.({NAME})\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
BIT = re.compile(rf"({NAME})\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$")


def fail(message):
    print(f"buffer_depth: {message}")
    print("BUFFER DEPTH FAILED")
    sys.exit(1)


# ============================================================================
# Liberty
# ============================================================================
def liberty_groups(text):
    """Yields (cell name, cell body) for every cell group of a Liberty file."""
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            brace = text.find("}", position)
            opening = text.find("{", position, brace)
            if brace < 0:
                raise ValueError(f"cell {match.group(1)} is not closed")
            if opening >= 0:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = brace + 1
        yield match.group(1), text[match.end():position - 1]


def pin_groups(body):
    """Yields (kind, name, attributes) of each pin and bus group in a cell body."""
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
        depth = 1
        position = match.end()
        while depth:
            brace = body.find("}", position)
            opening = body.find("{", position, brace)
            if opening >= 0:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = brace + 1
        inner = body[match.end():position - 1]
        # Attributes of the group itself, without those of nested groups
        flat = re.sub(r"\{[^{}]*\}", "", inner)
        while "{" in flat:
            flat = re.sub(r"\{[^{}]*\}", "", flat)
        yield match.group(1), match.group(2), flat


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = set()
        self.function = None
        self.sequential = False
        self.clock_gate = False

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    @property
    def is_buffer(self):
        if self.sequential or self.clock_gate or len(self.inputs) != 1 or len(self.outputs) != 1:
            return False
        pin = self.inputs[0]
        function = (self.function or "").replace(" ", "")
        return function in (pin, f"({pin})", f"!{pin}", f"!({pin})", f"({pin})'", f"{pin}'")


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            with open(path) as file:
                text = re.sub(r"/\*.*?\*/", " ", file.read(), flags=re.S)
        except OSError as error:
            fail(str(error))
        found = 0
        for name, body in liberty_groups(text):
            cell = Cell(name)
            cell.sequential = re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) is not None
            cell.clock_gate = re.search(r"\bclock_gating_integrated_cell\s*:", body) is not None
            for kind, pin, attributes in pin_groups(body):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", attributes)
                if not direction:
                    continue
                cell.directions[pin] = direction.group(1)
                if re.search(r"\bclock\s*:\s*\"?true", attributes):
                    cell.clock_pins.add(pin)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", attributes)
                if function and direction.group(1) == "output":
                    cell.function = function.group(1)
            cells[name] = cell
            found += 1
        if not found:
            fail(f"{path} holds no cell")
    return cells


# ============================================================================
# Netlist
# ============================================================================
def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def signal_bits(expression, buses):
    """Net names of one connection: a net, a bit, a part-select or a concatenation."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise ValueError(f"unparsed concatenation {expression[:60]}")
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(signal_bits(part, buses))
        return bits
    if re.match(r"\d*'[bhdoBHDO][0-9a-fA-FxXzZ_]+$", expression):
        return []
    if expression.startswith("\\"):
        return [clean(expression)]
    match = BIT.match(expression)
    if not match:
        raise ValueError(f"unparsed connection {expression[:60]}")
    name, high, low = match.group(1), match.group(2), match.group(3)
    if high is None:
        if name in buses:
            first, last = buses[name]
            step = 1 if last >= first else -1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        return [name]
    if low is None:
        return [f"{name}[{high}]"]
    step = 1 if int(low) >= int(high) else -1
    return [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def read_netlist(path, cells):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(str(error))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\w+)", text)
    if len(modules) != 1:
        fail(f"{path} defines {len(modules)} modules; a flat netlist of one module is needed")

    buses = {}
    ports = {}
    instances = []
    aliases = []
    # Escaped names end at white space, which may stand before a semicolon.
    statements = re.split(r";", text)
    for statement in statements:
        body = statement.strip()
        if not body:
            continue
        keyword = body.split()[0]
        if keyword in ("input", "output", "inout", "wire"):
            declaration = re.match(r"(input|output|inout|wire)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$",
                                   body, re.S)
            if not declaration:
                fail(f"unparsed declaration: {body[:80]}")
            names = [clean(name) for name in declaration.group(4).split(",") if name.strip()]
            for name in names:
                if declaration.group(2) is not None:
                    buses[name] = (int(declaration.group(2)), int(declaration.group(3)))
                if keyword != "wire":
                    ports[name] = keyword
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", body, re.S)
            if not match:
                fail(f"unparsed assignment: {body[:80]}")
            aliases.append((match.group(1), match.group(2)))
            continue
        if keyword in ("module", "endmodule") or body.startswith("module") or body == "endmodule":
            continue
        match = INSTANCE.match(body)
        if not match or match.group(1) in KEYWORDS:
            fail(f"unparsed statement: {body[:80]}")
        master, name, connections = clean(match.group(1)), clean(match.group(2)), match.group(3)
        pins = {}
        for pin, expression in CONNECTION.findall(connections):
            try:
                pins[clean(pin)] = signal_bits(expression, buses)
            except ValueError as error:
                fail(f"{name}: {error}")
        instances.append((name, master, pins))

    # Port bits
    port_bits = {}
    for name, direction in ports.items():
        for bit in signal_bits(name, buses):
            port_bits[bit] = direction

    # Assignments join nets.
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    for left, right in aliases:
        try:
            left_bits, right_bits = signal_bits(left, buses), signal_bits(right, buses)
        except ValueError as error:
            fail(f"assignment: {error}")
        if len(left_bits) != len(right_bits):
            if right_bits:
                fail(f"assignment of {left} has {len(left_bits)} bits on the left, {len(right_bits)} on the right")
            continue
        for one, other in zip(left_bits, right_bits):
            root_one, root_other = find(one), find(other)
            if root_one != root_other:
                # A port keeps its own name as the net's name.
                if root_other in port_bits:
                    parent[root_one] = root_other
                else:
                    parent[root_other] = root_one

    missing = sorted({master for _, master, _ in instances if master not in cells})
    if missing:
        fail(f"no Liberty cell for {', '.join(missing[:8])}")
    return instances, port_bits, find


# ============================================================================
# Chains
# ============================================================================
def build_graph(instances, port_bits, find, cells):
    drivers = {}
    loads = {}
    for bit, direction in port_bits.items():
        net = find(bit)
        if direction == "input":
            drivers.setdefault(net, []).append(("port", bit, None))
        elif direction == "output":
            loads.setdefault(net, []).append(("port", bit, None))
    for name, master, pins in instances:
        cell = cells[master]
        for pin, bits in pins.items():
            direction = cell.directions.get(pin)
            if direction is None:
                fail(f"{name}: {master} has no pin {pin} in the Liberty")
            for bit in bits:
                net = find(bit)
                if direction == "output":
                    drivers.setdefault(net, []).append((name, pin, master))
                elif direction == "input":
                    loads.setdefault(net, []).append((name, pin, master))
                else:
                    drivers.setdefault(net, []).append((name, pin, master))
                    loads.setdefault(net, []).append((name, pin, master))
    return drivers, loads


def clock_nets(clocks, drivers, loads, instances, cells, find, port_bits):
    """Nets of the clock network: from each clock port through buffers and clock gates."""
    outputs = {}
    for name, master, pins in instances:
        cell = cells[master]
        if cell.is_buffer or cell.clock_gate:
            outputs[name] = [find(bit) for pin in cell.outputs for bit in pins.get(pin, [])]
    found = set()
    queue = []
    for clock in clocks:
        bits = [bit for bit in port_bits if bit == clock or bit.startswith(clock + "[")]
        if not bits:
            fail(f"clock port {clock} is not a port of the netlist")
        queue.extend(find(bit) for bit in bits)
    while queue:
        net = queue.pop()
        if net in found:
            continue
        found.add(net)
        for name, pin, master in loads.get(net, []):
            if master is None:
                continue
            cell = cells[master]
            if cell.is_buffer or (cell.clock_gate and pin in cell.clock_pins):
                queue.extend(outputs.get(name, []))
    return found


def deepest_chains(instances, cells, drivers, loads, clocks, rules):
    """Chains of buffers ending at a non-buffer load or a port, deepest first."""
    buffer_input = {}
    buffer_output = {}
    masters = {}
    for name, master, pins in instances:
        cell = cells[master]
        if not cell.is_buffer:
            continue
        masters[name] = master
        buffer_input[name] = pins.get(cell.inputs[0], [None])[0]
        outputs = pins.get(cell.outputs[0], [])
        if outputs:
            buffer_output[name] = outputs[0]

    depth = {}

    def chain_to(net, seen=()):
        """Buffers in series ahead of a net, from the first non-buffer driver."""
        if net in depth:
            return depth[net]
        sources = drivers.get(net, [])
        chain = []
        if len(sources) == 1 and sources[0][0] in masters and sources[0][0] not in seen:
            name = sources[0][0]
            upstream = buffer_input[name]
            before = chain_to(upstream, seen + (name,)) if upstream is not None and upstream not in clocks else []
            chain = before + [name]
        depth[net] = chain
        return chain

    results = []
    for net in set(drivers) | set(loads):
        if net in clocks:
            continue
        ends = [load for load in loads.get(net, []) if load[2] is None or load[0] not in masters]
        if not ends:
            continue
        chain = chain_to(net)
        if not chain:
            continue
        results.append((levels(chain, masters, cells, rules), len(chain), net, chain))
    results.sort(key=lambda item: (-item[0], -item[1], item[2]))
    return results, masters


def levels(chain, masters, cells, rules):
    """Levels of a chain: a pair of inverters in series is one level, a
    length repeater none, and one hold cell at the end none."""
    stages = [name for name in chain if not name.startswith(rules.repeater_prefix)]
    if stages and stages[-1].startswith(tuple(rules.hold_prefix)):
        stages = stages[:-1]
    count = 0
    inverters = 0
    for name in stages + [None]:
        inverting = name is not None and cells[masters[name]].function.replace(" ", "").startswith("!")
        if inverting:
            inverters += 1
            continue
        count += (inverters + 1) // 2
        inverters = 0
        if name is not None:
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--clock", action="append", required=True, help="clock port")
    parser.add_argument("--limit", type=int, default=4, help="most levels of buffers in series on a data net")
    parser.add_argument("--repeater-prefix", default="length_repeater_",
                        help="name prefix of repeaters placed for wire length, which the limit does not count")
    parser.add_argument("--hold-prefix", action="append", help="name prefix of hold cells (default hold)")
    parser.add_argument("--show", type=int, default=10, help="sources listed below the limit")
    args = parser.parse_args()
    args.hold_prefix = args.hold_prefix or ["hold"]

    cells = read_liberty(args.liberty)
    if not any(cell.is_buffer for cell in cells.values()):
        fail("the Liberty files name no buffer or inverter")
    instances, port_bits, find = read_netlist(args.netlist, cells)
    drivers, loads = build_graph(instances, port_bits, find, cells)
    clocks = clock_nets(args.clock, drivers, loads, instances, cells, find, port_bits)
    results, masters = deepest_chains(instances, cells, drivers, loads, clocks, args)

    clock_buffers = sum(1 for name, master, pins in instances
                        if name in masters and any(find(bit) in clocks for bits in pins.values() for bit in bits))
    print(f"netlist {args.netlist}: {len(instances):,} instances, {len(masters):,} buffers and inverters, "
          f"{len(clocks):,} clock nets with {clock_buffers:,} buffers left out")
    if not results:
        print("BUFFER DEPTH PASSED: no buffer drives a data net")
        return

    # Deepest chain from each source, the driver ahead of the first buffer
    inputs = {name: pins[cells[master].inputs[0]][0] for name, master, pins in instances if name in masters}
    sources = {}
    for item in results:
        net = find(inputs[item[3][0]])
        source = drivers.get(net, [("undriven", net, None)])[0]
        name = source[1] if source[2] is None else source[0]
        if name not in sources:
            sources[name] = item

    over = [(name, item) for name, item in sources.items() if item[0] > args.limit]
    shown = over if over else list(sources.items())[:args.show]
    print()
    print(f"{'levels':>6} {'stages':>6}  source, end net: chain")
    for name, (level, stages, net, chain) in shown:
        cells_in_chain = " ".join(f"{stage}:{masters[stage].replace('sg13g2_', '')}" for stage in chain)
        print(f"{level:>6} {stages:>6}  {name}, {net}: {cells_in_chain}")
    print()
    histogram = {}
    for level, _, _, _ in results:
        histogram[level] = histogram.get(level, 0) + 1
    print("chain ends by levels: " + ", ".join(f"{level}: {histogram[level]:,}" for level in sorted(histogram)))

    level, stages, net, chain = results[0]
    if over:
        ends = sum(1 for item in results if item[0] > args.limit)
        print(f"BUFFER DEPTH FAILED: {ends:,} chain ends from {len(over)} sources above {args.limit} levels, "
              f"deepest {level} on {net} from {next(name for name, item in over if item[3] == chain)}")
        sys.exit(1)
    print(f"BUFFER DEPTH PASSED: {level} levels at most ({stages} stages on {net}), limit {args.limit}")


if __name__ == "__main__":
    main()
