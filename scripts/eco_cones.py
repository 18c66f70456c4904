#!/usr/bin/env python3
"""Functional ECO patch: the patched netlist's changed cones, for a routed database.

Both netlists are simulated on the same random values of their start
points, which pair by name: input ports, register and latch states, and the
outputs of macros. A register, macro input or output port whose next value
differs between the two is changed. The patched netlist's cone behind each
changed register is then cut wherever one of its nets computes the same
function as a net that the routed netlist already has, and only the gates
above the cuts are new. Gates of the routed netlist that feed nothing once
the registers take their new inputs are dead and are swept.

Equal signatures over random patterns are only evidence. Sign-off's
equivalence check proves the edited layout against the patched netlist,
register by register.
"""

import argparse
import fnmatch
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 128
ONES = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
ZEROS = np.zeros(WORDS, dtype=np.uint64)


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # pin -> direction
        self.widths = {}        # bus pin -> width
        self.functions = {}     # output pin -> expression
        self.state = None       # (state, inverse) of ff or latch
        self.next_state = None  # ff next_state or latch data_in
        self.clock_gate = False

    @property
    def sequential(self):
        return self.state is not None or self.clock_gate


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, start=0, end=None):
    """Top-level groups 'kind (name) { ... }' between start and end."""
    end = len(text) if end is None else end
    pattern = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1
        position = index


def attribute(text, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, text)
    return match.group(1).strip() if match else None


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        library = next(groups(text))
        bus_types = {}
        for kind, name, body_start, body_end in groups(text, library[2], library[3]):
            body = text[body_start:body_end]
            if kind == "type":
                bus_types[name] = int(attribute(body, "bit_width"))
            if kind != "cell" or name in cells:
                continue
            cell = Cell(name)
            for inner, pin, start, end in groups(body):
                inner_body = body[start:end]
                if inner == "pin":
                    direction = attribute(inner_body, "direction")
                    cell.pins[pin] = direction
                    function = attribute(inner_body, "function")
                    if direction == "output" and function:
                        cell.functions[pin] = function
                elif inner == "bus":
                    cell.pins[pin] = attribute(inner_body, "direction")
                    cell.widths[pin] = bus_types[attribute(inner_body, "bus_type")]
                elif inner in ("ff", "latch"):
                    cell.state = [part.strip() for part in pin.split(",")]
                    cell.next_state = attribute(inner_body, "next_state" if inner == "ff" else "data_in")
                elif inner == "statetable":
                    cell.clock_gate = True
            if "clock_gating_integrated_cell" in body:
                cell.clock_gate = True
            cells[name] = cell
    return cells


TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!*+^()']|\S)")


def compile_function(expression, names):
    """A liberty expression as a Python one over the arrays in names."""
    tokens = TOKEN.findall(expression)
    output = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)
        if previous is not None and operand_start and (previous == ")" or re.match(r"[A-Za-z_01\w]", previous)):
            output.append("&")
        if token == "!":
            output.append("~")
        elif token == "*":
            output.append("&")
        elif token == "+":
            output.append("|")
        elif token in ("^", "(", ")"):
            output.append(token)
        elif token == "1":
            output.append("ONES")
        elif token == "0":
            output.append("ZEROS")
        elif token == "'":
            raise ValueError(f"postfix inversion in {expression!r}")
        else:
            names.add(token)
            output.append(f"v[{token!r}]")
        previous = token
    return compile("".join(output), expression, "eval")


# netlists

class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}     # name -> (cell, {pin: [net per bit, LSB first]})
        self.assigns = []       # (target, source)
        self.vectors = {}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def expand(expression, netlist):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        parts = [part for part in expression[1:-1].split(",")]
        bits = []
        for part in parts:
            bits = expand(part, netlist) + bits
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3).replace("_", ""), 2 if constant.group(2) == "b" else 16)
        return [f"1'b{(value >> bit) & 1}" for bit in range(width)]
    name = clean(expression)
    if not expression.startswith("\\") and name in netlist.vectors:
        high, low = netlist.vectors[name]
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for index in range(low, high + step, step)]
    return [name]


def read_netlist(path, top):
    text = read_text(path)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule" % re.escape(top), text, re.S)
    if not match:
        sys.exit(f"eco: no module {top} in {path}")
    netlist = Netlist()
    statements = match.group(1).split(";")
    for statement in statements[1:]:
        statement = " ".join(statement.split())
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "wire", "inout"):
            declaration = re.fullmatch(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement)
            names = [clean(name) for name in re.split(r",(?![^\[]*\])", declaration.group(3))]
            for name in names:
                if declaration.group(1) is not None:
                    netlist.vectors[name] = (int(declaration.group(1)), int(declaration.group(2)))
                if keyword in ("input", "output"):
                    getattr(netlist, keyword + "s").append(name)
            continue
        if keyword == "assign":
            target, source = statement[len("assign"):].split("=", 1)
            netlist.assigns.append((target.strip(), source.strip()))
            continue
        instance = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement)
        if not instance:
            sys.exit(f"eco: can't read statement in {path}: {statement[:120]}")
        cell, name, body = instance.group(1), clean(instance.group(2)), instance.group(3)
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            connections[pin] = expression
        netlist.instances[name] = (cell, connections)
    # expand once vectors are known
    for name, (cell, connections) in netlist.instances.items():
        netlist.instances[name] = (cell, {pin: expand(expression, netlist) for pin, expression in connections.items()})
    netlist.assigns = [(expand(target, netlist), expand(source, netlist)) for target, source in netlist.assigns]
    ports = []
    for port in netlist.inputs:
        ports += expand(port, netlist)
    netlist.inputs = ports
    ports = []
    for port in netlist.outputs:
        ports += expand(port, netlist)
    netlist.outputs = ports
    return netlist


# simulation

def random_value(key, seed):
    digest = hashlib.sha256(f"{seed}:{key}".encode()).digest()
    generator = np.random.default_rng(int.from_bytes(digest[:8], "little"))
    return generator.integers(0, 2**63, size=WORDS, dtype=np.uint64) * np.uint64(2) + \
        generator.integers(0, 2, size=WORDS, dtype=np.uint64)


def pin_bits(cell, pin, bits):
    if pin in cell.widths:
        return [f"{pin}[{index}]" for index in range(len(bits))]
    return [pin]


class Simulation:
    """Values of every net of a netlist, and the next values of its sinks."""

    def __init__(self, netlist, cells, held, seed):
        self.netlist = netlist
        self.cells = cells
        self.values = {"1'b0": ZEROS, "1'b1": ONES}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.sinks = {}
        self.unknown_cells = set()
        self.leaves = {}
        self.compiled = compiled = {}

        def function(cell, text):
            key = (cell.name, text)
            if key not in compiled:
                names = set()
                compiled[key] = (compile_function(text, names), names)
            return compiled[key]

        for port in netlist.inputs:
            self.values[port] = ZEROS if held.get(port) == 0 else ONES if held.get(port) == 1 else random_value(port, seed)
            self.leaves[port] = ("const", self.values[port]) if port in held else ("port", port)

        pending = {}
        for name, (cell_name, connections) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                if any(bits for bits in connections.values()):
                    self.unknown_cells.add(cell_name)
                continue
            for pin, bits in connections.items():
                direction = cell.pins.get(pin)
                for bit, net in zip(pin_bits(cell, pin, bits), bits):
                    if direction == "output":
                        self.drivers[net] = (name, bit)
                    elif direction == "input":
                        self.loads[net].append((name, bit))
            if cell.state is not None:
                state = random_value(name, seed)
                local = {cell.state[0]: state, cell.state[1]: ~state}
                for pin, text in cell.functions.items():
                    code, _ = function(cell, text)
                    net = connections.get(pin, [None])[0]
                    if net:
                        self.values[net] = eval(code, {"ONES": ONES, "ZEROS": ZEROS}, {"v": local})
                        self.leaves[net] = ("state", name, code, tuple(cell.state))
            elif cell.clock_gate or not cell.functions:
                for pin, bits in connections.items():
                    if cell.pins.get(pin) == "output":
                        for bit, net in zip(pin_bits(cell, pin, bits), bits):
                            self.values[net] = random_value(f"{name}/{bit}", seed)
                            self.leaves[net] = ("port", f"{name}/{bit}")
            else:
                pending[name] = cell
        for target, source in netlist.assigns:
            for net_to, net_from in zip(target, source):
                self.drivers[net_to] = ("assign", net_from)
                self.loads[net_from].append(("assign", net_to))

        # combinational gates in order of their inputs
        waiting = {}
        ready = []
        users = defaultdict(list)
        for name, cell in pending.items():
            connections = netlist.instances[name][1]
            inputs = [bits[0] for pin, bits in connections.items() if cell.pins.get(pin) == "input" and bits]
            missing = [net for net in inputs if net not in self.values]
            waiting[name] = len(set(missing))
            for net in set(missing):
                users[net].append(name)
            if not missing:
                ready.append(name)
        assign_users = defaultdict(list)
        for target, source in netlist.assigns:
            for net_to, net_from in zip(target, source):
                assign_users[net_from].append(net_to)

        def settle(net):
            for other in assign_users.get(net, []):
                if other not in self.values:
                    self.values[other] = self.values[net]
                    settle(other)
                    release(other)

        def release(net):
            for user in users.get(net, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)

        for net in list(self.values):
            settle(net)
        while ready:
            name = ready.pop()
            cell = pending[name]
            connections = netlist.instances[name][1]
            local = {pin: self.values[bits[0]] for pin, bits in connections.items()
                     if cell.pins.get(pin) == "input" and bits}
            for pin, text in cell.functions.items():
                net = connections.get(pin, [None])
                if not net or not net[0]:
                    continue
                code, names = function(cell, text)
                for missing in names - set(local):
                    local[missing] = ZEROS
                self.values[net[0]] = eval(code, {"ONES": ONES, "ZEROS": ZEROS}, {"v": local})
                settle(net[0])
                release(net[0])
        self.unsettled = [name for name, count in waiting.items() if count > 0]

        # next values: register data, macro and clock-gate inputs, output ports
        for name, (cell_name, connections) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                continue
            if cell.state is not None and cell.next_state:
                names = set()
                code = compile_function(cell.next_state, names)
                local = {}
                for pin in names:
                    bits = connections.get(pin)
                    local[pin] = self.value(bits[0]) if bits else ZEROS
                self.sinks[name] = eval(code, {"ONES": ONES, "ZEROS": ZEROS}, {"v": local})
            elif cell.clock_gate or not cell.functions:
                for pin, bits in connections.items():
                    if cell.pins.get(pin) != "input":
                        continue
                    for bit, net in zip(pin_bits(cell, pin, bits), bits):
                        self.sinks[f"{name}/{bit}"] = self.value(net)
        for port in netlist.outputs:
            self.sinks[port] = self.value(port)

    def gate(self, net):
        """The combinational gate that drives net, as (instance, output pin), or None at a start point."""
        if net in self.leaves or net.startswith("1'b"):
            return None
        driver = self.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "assign":
            return driver
        cell = self.cells[self.netlist.instances[driver[0]][0]]
        if cell.sequential or not cell.functions:
            return None
        return driver

    def support(self, net, limit):
        """Start points behind net, or None where there are more than limit."""
        found, seen, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("1'b"):
                continue
            leaf = self.leaves.get(current)
            if leaf is not None:
                if leaf[0] != "const":
                    found.add(leaf[1])
                    if len(found) > limit:
                        return None
                continue
            driver = self.gate(current)
            if driver is None:
                found.add(("undriven", current))
                continue
            if driver[0] == "assign":
                stack.append(driver[1])
                continue
            cell_name, connections = self.netlist.instances[driver[0]]
            cell = self.cells[cell_name]
            stack.extend(bits[0] for pin, bits in connections.items() if cell.pins.get(pin) == "input" and bits)
        return found

    def exact(self, net, assignment, memo):
        """Value of net over the given values of its start points."""
        if net in memo:
            return memo[net]
        if net == "1'b0" or net == "1'b1":
            return assignment["1'b1"] if net == "1'b1" else ~assignment["1'b1"]
        leaf = self.leaves.get(net)
        if leaf is not None:
            if leaf[0] == "const":
                value = assignment["1'b1"] if leaf[1][0] else ~assignment["1'b1"]
            elif leaf[0] == "port":
                value = assignment[leaf[1]]
            else:
                state = assignment[leaf[1]]
                value = eval(leaf[2], {"ONES": assignment["1'b1"], "ZEROS": ~assignment["1'b1"]},
                             {"v": {leaf[3][0]: state, leaf[3][1]: ~state}})
            memo[net] = value
            return value
        driver = self.gate(net)
        if driver[0] == "assign":
            value = self.exact(driver[1], assignment, memo)
        else:
            name, output_pin = driver
            cell_name, connections = self.netlist.instances[name]
            cell = self.cells[cell_name]
            local = {pin: self.exact(bits[0], assignment, memo) for pin, bits in connections.items()
                     if cell.pins.get(pin) == "input" and bits}
            code, names = self.compiled[(cell.name, cell.functions[output_pin])]
            for missing in names - set(local):
                local[missing] = ~assignment["1'b1"]
            value = eval(code, {"ONES": assignment["1'b1"], "ZEROS": ~assignment["1'b1"]}, {"v": local})
        memo[net] = value
        return value

    def value(self, net):
        if net not in self.values:
            self.values[net] = ZEROS
        return self.values[net]


def read_locations(path):
    """Placed location of each component of a DEF, in database units."""
    locations = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return locations


EXACT_LIMIT = 20


def same_function(first, first_net, second, second_net):
    """Whether two nets compute the same function of their start points, by
    simulating every value of those points; None where there are too many."""
    support = first.support(first_net, EXACT_LIMIT)
    other = second.support(second_net, EXACT_LIMIT)
    if support is None or other is None:
        return None
    if any(isinstance(item, tuple) for item in support | other):
        return False
    points = sorted(support | other)
    if len(points) > EXACT_LIMIT:
        return None
    count = max(6, len(points))
    words = (1 << count) // 64
    index = np.arange(1 << count, dtype=np.uint64)
    assignment = {"1'b1": np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)}
    for position, point in enumerate(points):
        bits = ((index >> np.uint64(position)) & np.uint64(1)).astype(np.uint8)
        assignment[point] = np.packbits(bits, bitorder="little").view(np.uint64)
    return bool(np.array_equal(first.exact(first_net, assignment, {}), second.exact(second_net, assignment, {})))


def signature(value):
    return value.tobytes()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1, held in both netlists")
    parser.add_argument("--ignore", nargs="*", default=["u_chan*/scan_in*", "scan_out*", "*/SI"],
                        help="sinks that the routed netlist's scan chains change")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database, for locations")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    release = read_netlist(args.release, args.top)
    patched = read_netlist(args.patched, args.top)
    release_sim = Simulation(release, cells, held, args.seed)
    patched_sim = Simulation(patched, cells, held, args.seed)

    problems = []
    for label, simulation in (("routed", release_sim), ("patched", patched_sim)):
        functional = {name for name, (cell, _) in simulation.netlist.instances.items()}
        if simulation.unknown_cells:
            problems.append(f"{label} netlist: cells without a Liberty view: {sorted(simulation.unknown_cells)[:5]}")
        if simulation.unsettled:
            problems.append(f"{label} netlist: {len(simulation.unsettled)} gates in a loop or on undriven nets, "
                            f"such as {simulation.unsettled[:3]}")
    physical = {name for name, cell in cells.items() if not cell.pins or all(
        direction not in ("input", "output") for direction in cell.pins.values())}

    # changed sinks
    changed, missing = [], []
    for sink, value in patched_sim.sinks.items():
        if any(fnmatch.fnmatchcase(sink, pattern) for pattern in args.ignore):
            continue
        if sink not in release_sim.sinks:
            missing.append(sink)
        elif signature(value) != signature(release_sim.sinks[sink]):
            changed.append(sink)
    registers = sorted(sink for sink in changed if "/" not in sink and sink in patched.instances)
    others = sorted(set(changed) - set(registers))
    if missing:
        problems.append(f"{len(missing)} sinks of the patched netlist are not in the routed one, such as {missing[:5]}")
    if others:
        problems.append(f"changed sinks other than registers, which this patch does not handle: {others[:10]}")
    if not registers:
        problems.append("no register's next state differs")

    # the routed netlist's nets by function
    by_signature = defaultdict(list)
    for net, value in release_sim.values.items():
        if net.startswith("1'b"):
            continue
        by_signature[signature(value)].append(net)

    def data_pin(netlist, name):
        cell = cells[netlist.instances[name][0]]
        names = set()
        compile_function(cell.next_state, names)
        for pin in ("D",):
            if pin in names:
                return pin
        raise SystemExit(f"eco: no data pin on {name} ({cell.name})")

    locations = read_locations(args.def_file)

    def place(net):
        driver = release_sim.drivers.get(net)
        return locations.get(driver[0]) if driver else None

    def buffer_input(name):
        """The input net of a plain buffer, else None."""
        cell_name, connections = release.instances[name]
        cell = cells[cell_name]
        inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
        if len(inputs) != 1 or len(cell.functions) != 1 or list(cell.functions.values())[0].strip() != inputs[0]:
            return None
        return connections[inputs[0]][0]

    def cone_depths(netlist, simulation, net):
        depths = {net: 0}
        frontier = [net]
        while frontier:
            following = []
            for current in frontier:
                driver = simulation.drivers.get(current)
                if not driver:
                    continue
                if driver[0] == "assign":
                    inputs = [driver[1]]
                else:
                    cell = cells[netlist.instances[driver[0]][0]]
                    if cell.sequential or not cell.functions:
                        continue
                    inputs = [bits[0] for pin, bits in netlist.instances[driver[0]][1].items()
                              if cell.pins.get(pin) == "input" and bits]
                for other in inputs:
                    if other not in depths:
                        depths[other] = depths[current] + 1
                        following.append(other)
            frontier = following
        return depths

    new_cells, new_nets, cuts, rejected = [], {}, {}, []
    new_cell_of = {}
    reconnect = []
    for register in registers:
        pin = data_pin(patched, register)
        target = patched.instances[register][1][pin][0]

        # Hold buffers between the cone and the register stay: the new cone
        # drives the first of them.
        load = (register, data_pin(release, register))
        old_net = release.instances[register][1][load[1]][0]
        while True:
            driver = release_sim.drivers.get(old_net)
            if not driver or driver[0] == "assign" or len(release_sim.loads.get(old_net, [])) != 1:
                break
            upstream = buffer_input(driver[0])
            if upstream is None:
                break
            cell = cells[release.instances[driver[0]][0]]
            load = (driver[0], [pin for pin, direction in cell.pins.items() if direction == "input"][0])
            old_net = upstream
        # Nets of the old cone by their depth from the register, so that a
        # cut takes the net that the old cone used nearest to the register,
        # with the hold buffers that the layout put ahead of it.
        nearby = cone_depths(release, release_sim, old_net)
        nearby.pop(old_net, None)
        anchor = locations[register]

        def choose(candidates):
            local = [net for net in candidates if net in nearby]

            def distance(net):
                where = place(net)
                return abs(where[0] - anchor[0]) + abs(where[1] - anchor[1]) if where else float("inf")
            if local:
                return min(local, key=lambda net: (nearby[net], distance(net), net))
            return min(candidates, key=lambda net: (distance(net), len(release_sim.loads.get(net, [])), net))

        def build(net):
            if net in new_nets:
                return new_nets[net]
            key = signature(patched_sim.value(net))
            candidates = [candidate for candidate in by_signature.get(key, []) if candidate != old_net]
            # Random patterns seldom reach a rare condition, such as one
            # configuration address, so a cut stands only where every value
            # of its start points gives the same result.
            while candidates:
                chosen = choose(candidates)
                candidates.remove(chosen)
                verdict = same_function(patched_sim, net, release_sim, chosen)
                if verdict:
                    cuts[net] = chosen
                    return chosen
                rejected.append((net, chosen, "differs" if verdict is False else "too many start points"))
            driver = patched_sim.drivers.get(net)
            if driver is None:
                raise SystemExit(f"eco: {net} of the patched cone has no driver and no match")
            if driver[0] == "assign":
                return build(driver[1])
            name, output_pin = driver
            # Another output of a gate already added, such as the carry
            # beside an adder's sum, is taken from that cell.
            if name in new_cell_of:
                created = f"{args.prefix}_net_{len(new_nets)}"
                new_nets[net] = created
                new_cell_of[name]["pins"][output_pin] = created
                return created
            cell_name, connections = patched.instances[name]
            cell = cells[cell_name]
            if cell.sequential or not cell.functions:
                raise SystemExit(f"eco: start point {name} of the patched cone has no match in the routed netlist")
            pins = {}
            for input_pin, bits in connections.items():
                if cell.pins.get(input_pin) == "input":
                    pins[input_pin] = build(bits[0])
            index = len(new_cells)
            created = f"{args.prefix}_net_{len(new_nets)}"
            new_nets[net] = created
            pins[output_pin] = created
            new_cells.append({"name": f"{args.prefix}_cell_{index}", "master": cell_name, "pins": pins,
                              "register": register, "patched": name})
            new_cell_of[name] = new_cells[-1]
            return created

        source = build(target)
        reconnect.append({"register": register, "instance": load[0], "pin": load[1], "old": old_net, "new": source})

    # dead gates: drivers whose nets lose their last load
    loads = {net: set(users) for net, users in release_sim.loads.items()}
    for item in reconnect:
        loads[item["old"]].discard((item["instance"], item["pin"]))
    for cell in new_cells:
        for pin, net in cell["pins"].items():
            if net in loads:
                loads[net].add((cell["name"], pin))
    outputs = set(release.outputs)
    removed, removed_nets = [], []
    queue = [item["old"] for item in reconnect]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in outputs or net in removed_nets:
            continue
        driver = release_sim.drivers.get(net)
        if not driver or driver[0] == "assign":
            continue
        name = driver[0]
        cell_name, connections = release.instances[name]
        cell = cells[cell_name]
        if cell.sequential or not cell.functions or name in removed:
            continue
        driven = [bits[0] for pin, bits in connections.items() if cell.pins.get(pin) == "output" and bits]
        if any(loads.get(other) for other in driven):
            continue
        removed.append(name)
        removed_nets.extend(driven)
        for pin, bits in connections.items():
            if cell.pins.get(pin) == "input":
                for bit in bits:
                    loads.get(bit, set()).discard((name, pin))
                    queue.append(bit)

    report = {
        "registers": registers,
        "new_cells": new_cells,
        "reconnect": reconnect,
        "removed_cells": [{"name": name, "master": release.instances[name][0]} for name in removed],
        "removed_nets": removed_nets,
        "cuts": cuts,
        "rejected_cuts": rejected,
        "patterns": WORDS * 64,
        "problems": problems,
    }
    with open(args.json, "w") as handle:
        json.dump(report, handle, indent=1)

    print(f"eco: {len(release.instances)} routed and {len(patched.instances)} patched instances, "
          f"{WORDS * 64} random patterns")
    print(f"eco: {len(registers)} registers change: {', '.join(registers)}")
    print(f"eco: {len(new_cells)} new cells, {len(removed)} dead cells to sweep, {len(reconnect)} data pins to move")
    for cell in new_cells:
        print(f"eco:   new {cell['name']} {cell['master']} for {cell['register']} ({cell['patched']}): "
              + " ".join(f"{pin}={net}" for pin, net in sorted(cell["pins"].items())))
    print(f"eco: {len(cuts)} cuts proved by exhaustive simulation, {len(rejected)} candidates rejected")
    for name in removed:
        print(f"eco:   dead {name} {release.instances[name][0]}")
    for item in reconnect:
        print(f"eco:   {item['instance']}/{item['pin']} (for {item['register']}): {item['old']} -> {item['new']}")
    for problem in problems:
        print(f"eco: ERROR {problem}")
    if problems:
        sys.exit(1)

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py from the routed and the patched netlist\n")
        handle.write(f"set eco_new_cells {{\n")
        for cell in new_cells:
            pins = " ".join(f"{{{pin}}} {{{net}}}" for pin, net in sorted(cell["pins"].items()))
            handle.write(f"    {{{{{cell['name']}}} {{{cell['master']}}} {{{cell['register']}}} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_new_nets {%s}\n" % " ".join(f"{{{net}}}" for net in new_nets.values()))
        handle.write("set eco_reconnect {\n")
        for item in reconnect:
            handle.write(f"    {{{{{item['instance']}}} {{{item['pin']}}} {{{item['old']}}} {{{item['new']}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_removed_cells {%s}\n" % " ".join(f"{{{name}}}" for name in removed))


if __name__ == "__main__":
    main()
