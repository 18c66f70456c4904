#!/usr/bin/env python3
"""Metal-only ECO: the changed cones mapped onto spare cells of a routed level.

The release's netlist and the patched one are simulated on the same values
of their start points, uniform random ones and values shaped like packet
fields (each byte of a bus all zeros, all ones, a small number or random),
which reach the decodes of configuration packets that uniform values miss.
Registers whose next value differs are the changed cones.

Each change of the mapping names the registers it fixes and an edit of one
pin in their old cones: a tie to a constant, the pin's net combined with a
term of register bits through a small network of spare kinds, or the pin's
net inverted. Every pin of the cones and every edit is tried, or only the
pins that the change names, and an edit stands only where it makes each of
its registers equal to the patched netlist and leaves every other sink as it
was, in every round of values. The layout step judges the edits
that stand by their slack and takes the nearest unused spares.
"""

import argparse
import fnmatch
import hashlib
import heapq
import re
import sys
from collections import defaultdict

import numpy as np

import eco_cones
from eco_cones import ONES, ZEROS, WORDS, compile_function, read_liberty, read_locations, read_netlist

STRUCTURED_ROUNDS = 6
UNIFORM = eco_cones.random_value
CONE_DEPTH = 8
SPARE = re.compile(r"^spare_(\d+)_(\w+?)_(\d+)$")


def fail(message):
    sys.exit(f"spare eco: {message}")


# values shaped like packet fields

def structured_value(key, seed):
    match = re.fullmatch(r"(.*)\[(\d+)\](.*)", key)
    bus, index = (match.group(1) + match.group(3), int(match.group(2))) if match else (key, 0)
    digest = hashlib.sha256(f"{seed}:{bus}:{index // 8}".encode()).digest()
    generator = np.random.default_rng(int.from_bytes(digest[:8], "little"))
    lanes = WORDS * 64
    kind = generator.integers(0, 4, size=lanes)
    small = np.where(generator.integers(0, 2, size=lanes) == 0, generator.integers(0, 4, size=lanes),
                     generator.integers(0, 16, size=lanes))
    uniform = UNIFORM(key, seed)
    bit = index % 8
    uniform_bits = np.unpackbits(uniform.view(np.uint8), bitorder="little")[:lanes]
    bits = np.where(kind == 0, uniform_bits, np.where(kind == 1, 0, np.where(kind == 2, 1, (small >> bit) & 1)))
    return np.packbits(bits.astype(np.uint8), bitorder="little").view(np.uint64)


def simulate(netlist, cells, held, seed):
    eco_cones.random_value = structured_value if seed >= 100 else UNIFORM
    try:
        return eco_cones.Simulation(netlist, cells, held, seed)
    finally:
        eco_cones.random_value = UNIFORM


# the mapping

class Change:
    def __init__(self, name, registers):
        self.name = name
        self.registers = registers
        self.edit = None        # "tie" or "gate"
        self.term = None        # (polarity, [register, ...])
        self.points = []        # pins named for the edits, all taken together
        self.networks = {}      # op -> [(kind, [input, ...])]
        self.spares = {}        # position in the network -> spare asked for


def read_mapping(path, kinds):
    changes = []
    channels = None
    with open(path) as handle:
        lines = [(number, line.split("#")[0].split()) for number, line in enumerate(handle, 1)]
    expanded = []
    for number, words in lines:
        if not words:
            continue
        if words[0] == "channels":
            channels = [int(word) for word in words[1:]]
            continue
        if words[0] == "level":
            continue
        expanded.append((number, words))
    for channel in channels or [None]:
        current = None
        for number, words in expanded:
            words = [word.replace("{c}", str(channel)) for word in words]
            where = f"{path}:{number}"
            if words[0] == "change":
                current = Change(words[1], [])
                changes.append(current)
                continue
            if current is None:
                fail(f"{where}: '{words[0]}' before any change")
            if words[0] == "registers":
                current.registers += words[1:]
            elif words[0] == "tie":
                current.edit = "tie"
            elif words[0] == "term":
                if words[1] not in ("low", "high"):
                    fail(f"{where}: a term is 'low' or 'high' bits")
                current.edit = "gate"
                current.term = (words[1], words[2:])
            elif words[0] == "invert":
                current.edit = "gate"
                current.term = ("low", [])
            elif words[0] == "at":
                current.points += words[1:]
            elif words[0] in ("or", "and", "not"):
                network = []
                for item in words[1:]:
                    match = re.fullmatch(r"(\w+)\(([^)]*)\)(?:=(\S+))?", item)
                    if not match:
                        fail(f"{where}: can't read the network cell '{item}'")
                    kind, inputs, spare = match.group(1), match.group(2).split(","), match.group(3)
                    if kind not in kinds:
                        fail(f"{where}: no spare of kind {kind} in the clusters (kinds: {', '.join(sorted(kinds))})")
                    if spare:
                        current.spares[(words[0], len(network))] = spare
                    network.append((kind, [item.strip() for item in inputs]))
                current.networks[words[0]] = network
            else:
                fail(f"{where}: unknown line '{words[0]}'")
    for change in changes:
        if not change.registers or change.edit is None:
            fail(f"change {change.name} needs registers and a tie, a term or an inversion")
        if change.edit == "gate" and not change.networks:
            fail(f"change {change.name} has a term but no network")
    return changes


# forward propagation of an edit

class Propagator:
    def __init__(self, simulation):
        self.simulation = simulation
        self.netlist = simulation.netlist
        self.cells = simulation.cells
        self.levels = {}
        self.sink_pins = defaultdict(list)
        self.assign_users = defaultdict(list)
        for target, source in self.netlist.assigns:
            for to_net, from_net in zip(target, source):
                self.assign_users[from_net].append(to_net)
        for name, (cell_name, connections) in self.netlist.instances.items():
            cell = self.cells.get(cell_name)
            if cell is None:
                continue
            if cell.state is not None and cell.next_state or cell.clock_gate or not cell.functions:
                for pin, bits in connections.items():
                    if cell.pins.get(pin) == "input" and bits:
                        self.sink_pins[bits[0]].append(name)

    def level(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.levels:
                stack.pop()
                continue
            driver = self.simulation.gate(current)
            if driver is None:
                self.levels[current] = 0
                stack.pop()
                continue
            inputs = [driver[1]] if driver[0] == "assign" else self.inputs(driver[0])
            waiting = [other for other in inputs if other not in self.levels]
            if waiting:
                stack.extend(waiting)
                continue
            self.levels[current] = 1 + max((self.levels[other] for other in inputs), default=0)
            stack.pop()
        return self.levels[net]

    def inputs(self, name):
        cell_name, connections = self.netlist.instances[name]
        cell = self.cells[cell_name]
        return [bits[0] for pin, bits in connections.items() if cell.pins.get(pin) == "input" and bits]

    def gate_outputs(self, name, changed, pins):
        cell_name, connections = self.netlist.instances[name]
        cell = self.cells[cell_name]
        local = {}
        for pin, bits in connections.items():
            if cell.pins.get(pin) == "input" and bits:
                local[pin] = pins.get((name, pin), changed.get(bits[0], self.simulation.value(bits[0])))
        outputs = {}
        for pin, text in cell.functions.items():
            net = connections.get(pin, [None])
            if not net or not net[0]:
                continue
            names = set()
            code = compile_function(text, names)
            for missing in names - set(local):
                local[missing] = ZEROS
            outputs[net[0]] = eval(code, {"ONES": ONES, "ZEROS": ZEROS}, {"v": local})
        return outputs

    def sink_values(self, name, changed, pins):
        cell_name, connections = self.netlist.instances[name]
        cell = self.cells[cell_name]

        def value(pin):
            bits = connections.get(pin)
            if (name, pin) in pins:
                return pins[(name, pin)]
            return changed.get(bits[0], self.simulation.value(bits[0])) if bits else ZEROS
        if cell.state is not None and cell.next_state:
            names = set()
            code = compile_function(cell.next_state, names)
            return {name: eval(code, {"ONES": ONES, "ZEROS": ZEROS}, {"v": {pin: value(pin) for pin in names}})}
        result = {}
        for pin, bits in connections.items():
            if cell.pins.get(pin) == "input":
                for bit, net in zip(eco_cones.pin_bits(cell, pin, bits), bits):
                    result[f"{name}/{bit}"] = pins.get((name, pin), changed.get(net, self.simulation.value(net)))
        return result

    def run(self, pins):
        """Sinks whose value changes when the given input pins take new values."""
        changed = {}
        heap, queued, sinks = [], set(), set()

        def push(name):
            if name not in queued:
                queued.add(name)
                outputs = [bits[0] for pin, bits in self.netlist.instances[name][1].items()
                           if self.cells[self.netlist.instances[name][0]].pins.get(pin) == "output" and bits]
                heapq.heappush(heap, (max((self.level(net) for net in outputs), default=0), name))
        for name, pin in pins:
            if self.simulation.gate(self.first_output(name)) is not None:
                push(name)
            else:
                sinks.add(name)
        while heap:
            _, name = heapq.heappop(heap)
            for net, value in self.gate_outputs(name, changed, pins).items():
                if np.array_equal(value, changed.get(net, self.simulation.value(net))):
                    continue
                changed[net] = value
                pending = [net]
                while pending:
                    current = pending.pop()
                    for load, _ in self.simulation.loads.get(current, []):
                        if load == "assign":
                            continue
                        if self.simulation.gate(self.first_output(load)) is not None:
                            push(load)
                    sinks.update(self.sink_pins.get(current, []))
                    for to_net in self.assign_users.get(current, []):
                        changed[to_net] = changed[current]
                        pending.append(to_net)
        result = {}
        for name in sinks:
            for sink, value in self.sink_values(name, changed, pins).items():
                if not np.array_equal(value, self.simulation.sinks.get(sink, value)):
                    result[sink] = value
        for port in self.netlist.outputs:
            if port in changed:
                result[port] = changed[port]
        return result

    def first_output(self, name):
        cell_name, connections = self.netlist.instances[name]
        cell = self.cells.get(cell_name)
        if cell is None:
            return ""
        for pin, bits in connections.items():
            if cell.pins.get(pin) == "output" and bits:
                return bits[0]
        return ""


def tcl(value):
    """A value as a Tcl word: dicts and lists braced, numbers and names as they are."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(str(key))} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    if value is None:
        return "{}"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    if not text or re.search(r"[\s{}\[\]$\\\";]", text):
        if "{" in text or "}" in text or "\\" in text:
            fail(f"can't write {text!r} as a Tcl word")
        return "{" + text + "}"
    return text


def network_value(network, cells, flavor, literals, pin_value):
    """Output of a spare network: literals t0.., earlier outputs s0.., the pin's net x."""
    values = {f"t{index}": value for index, value in enumerate(literals)}
    values["x"] = pin_value
    result = None
    for position, (kind, inputs) in enumerate(network):
        cell = cells[kind + flavor]
        pins = [pin for pin, direction in cell.pins.items() if direction == "input"]
        if len(pins) != len(inputs):
            fail(f"{kind} has inputs {pins}, the network gives {inputs}")
        local = {pin: values[item] for pin, item in zip(pins, inputs)}
        names = set()
        code = compile_function(list(cell.functions.values())[0], names)
        result = eval(code, {"ONES": ONES, "ZEROS": ZEROS}, {"v": local})
        values[f"s{position}"] = result
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release", required=True, help="netlist of the routed top")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--ignore", nargs="*", default=["u_chan*/scan_in*", "scan_out*", "*/SI"])
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed top, for places")
    parser.add_argument("--mapping")
    parser.add_argument("--used", help="spares that earlier changes took, one name a line")
    parser.add_argument("--flavor", default="_ASAP7_75t_L", help="suffix of the spare cells' masters")
    parser.add_argument("--candidates", help="the edits that stand, as a Tcl dict for the layout step")
    parser.add_argument("--verify", action="store_true",
                        help="pass only where no register's next state differs, as after the ECO")
    parser.add_argument("--rounds", type=int, default=STRUCTURED_ROUNDS)
    parser.add_argument("--reach-limit", default="22:18", help="MAX:P95 in um, the plan's spare reach")
    parser.add_argument("--apart", nargs="*", default=[], help="X0:Y0:X1:Y1 in um, areas that the plan leaves without spares")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    release = read_netlist(args.release, args.top)
    spares = {}
    for name, (cell_name, connections) in release.instances.items():
        match = SPARE.match(name)
        if match:
            spares[name] = (match.group(2), int(match.group(1)))
    kinds = {kind for kind, _ in spares.values()}
    if not spares:
        fail("the routed level has no spare cells")
    if not args.verify and not (args.mapping and args.candidates):
        fail("a mapping and a file for the candidates are needed, unless --verify")
    changes = read_mapping(args.mapping, kinds) if args.mapping else []

    # spares taken before: listed, or no longer on their tie
    used = set()
    if args.used:
        with open(args.used) as handle:
            used = {line.split("#")[0].strip() for line in handle} - {""}
    for name, (cell_name, connections) in release.instances.items():
        if name not in spares:
            continue
        cell = cells[cell_name]
        for pin, bits in connections.items():
            direction = cell.pins.get(pin)
            if direction == "input" and bits and not bits[0].startswith("spare_"):
                used.add(name)
            # a TIELO drives its cluster's tie net from the start
            if direction == "output" and bits and bits[0] and not spares[name][0].startswith("TIELO"):
                used.add(name)
    for change in changes:
        for (op, position), spare in change.spares.items():
            if spare not in spares:
                fail(f"change {change.name}: {spare} is not a spare of the routed top")
            kind = change.networks[op][position][0]
            if spares[spare][0] != kind:
                fail(f"change {change.name}: {spare} is a {spares[spare][0]}, not a {kind}")
            if spare in used:
                fail(f"change {change.name}: {spare} is already used")

    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    patched = read_netlist(args.patched, args.top)
    seeds = [1] + [100 + index for index in range(args.rounds)]
    rounds = []
    for seed in seeds:
        release_sim = simulate(release, cells, held, seed)
        patched_sim = simulate(patched, cells, held, seed)
        for label, simulation in (("routed", release_sim), ("patched", patched_sim)):
            if simulation.unknown_cells or simulation.unsettled:
                fail(f"{label} netlist can't be simulated: cells without a view {sorted(simulation.unknown_cells)[:3]}, "
                     f"{len(simulation.unsettled)} gates unsettled")
        rounds.append((release_sim, patched_sim, Propagator(release_sim)))
        print(f"spare eco: round {seed} simulated", flush=True)

    # changed registers
    changed = set()
    missing = set()
    for release_sim, patched_sim, _ in rounds:
        for sink, value in patched_sim.sinks.items():
            if any(fnmatch.fnmatchcase(sink, pattern) for pattern in args.ignore):
                continue
            if sink not in release_sim.sinks:
                missing.add(sink)
            elif not np.array_equal(value, release_sim.sinks[sink]):
                changed.add(sink)
    if missing:
        fail(f"{len(missing)} sinks of the patched netlist are not in the routed one, such as {sorted(missing)[:5]}")
    if args.verify:
        if changed:
            fail(f"{len(changed)} sinks differ from the patched netlist, such as {', '.join(sorted(changed)[:5])}")
        compared = len([sink for sink in rounds[0][1].sinks
                        if not any(fnmatch.fnmatchcase(sink, pattern) for pattern in args.ignore)])
        print(f"spare eco: no sink differs from the patched netlist, {compared} sinks in {len(rounds)} rounds")
        return
    if not changed:
        fail("no register's next state differs")
    others = sorted(sink for sink in changed if "/" in sink or sink not in release.instances)
    if others:
        fail(f"changed sinks other than registers: {others[:5]}")
    print(f"spare eco: {len(changed)} registers change: {', '.join(sorted(changed))}")

    covered = set()
    result = {"changed": sorted(changed), "changes": []}
    first_sim = rounds[0][0]
    for change in changes:
        patterns = [pattern.replace("[", "[[]") for pattern in change.registers]
        registers = sorted({name for name in changed for pattern in patterns if fnmatch.fnmatchcase(name, pattern)})
        if not registers:
            fail(f"change {change.name}: none of {change.registers} changes")
        covered.update(registers)

        # pins of the old cones
        candidates = []
        seen = set()
        frontier = [(register, "D", 0) for register in registers]
        while frontier:
            name, pin, depth = frontier.pop()
            if (name, pin) in seen:
                continue
            seen.add((name, pin))
            net = release.instances[name][1][pin][0]
            candidates.append((name, pin, net, depth))
            driver = first_sim.gate(net)
            if driver is None or driver[0] == "assign" or depth >= CONE_DEPTH:
                continue
            cell = cells[release.instances[driver[0]][0]]
            for other, bits in release.instances[driver[0]][1].items():
                if cell.pins.get(other) == "input" and bits:
                    frontier.append((driver[0], other, depth + 1))

        # term literals
        literals = []
        if change.edit == "gate":
            polarity, bits = change.term
            for register in bits:
                if register not in release.instances:
                    fail(f"change {change.name}: no register {register}")
                cell_name, connections = release.instances[register]
                outputs = {pin: nets[0] for pin, nets in connections.items() if cells[cell_name].pins.get(pin) == "output"}
                # the literal is true when the bit is at the term's level
                if polarity == "low":
                    net, inverted = (outputs["QN"], False) if "QN" in outputs else (outputs["Q"], True)
                else:
                    net, inverted = (outputs["Q"], False) if "Q" in outputs else (outputs["QN"], True)
                if inverted:
                    fail(f"change {change.name}: {register} has no output at the term's polarity")
                literals.append(net)

        # an edit takes the pins of one gate that share a net, or every load of a net
        groups = {}
        for name, pin, net, depth in candidates:
            key = (name, net)
            if key not in groups:
                groups[key] = ([], depth)
            groups[key][0].append(pin)
        targets = [([(name, pin) for pin in pins], net, depth) for (name, net), (pins, depth) in groups.items()]
        nets = {}
        for name, pin, net, depth in candidates:
            nets[net] = min(depth, nets.get(net, depth))
        for net, depth in nets.items():
            loads = [(name, pin) for name, pin in first_sim.loads.get(net, []) if name != "assign"]
            if len(loads) > 1 and len({name for name, _ in loads}) > 1:
                targets.append((loads, net, depth))

        def edit_value(edit, release_sim):
            old = release_sim.value(edit["net"])
            if edit["op"] == "tie0":
                return ZEROS
            if edit["op"] == "tie1":
                return ONES
            return network_value(change.networks[edit["op"]], cells, args.flavor,
                                 [release_sim.value(item) for item in literals], old)

        def outcome(plan):
            """Registers of the change that the plan fixes, or None where it breaks another sink."""
            fixed = set(registers)
            for release_sim, patched_sim, propagator in rounds:
                pins = {}
                for edit in plan:
                    value = edit_value(edit, release_sim)
                    for pin in edit["pins"]:
                        pins[tuple(pin.rsplit("/", 1))] = value
                moved = propagator.run(pins)
                # Every other sink keeps the release's value, a register of
                # another change too: one edit that also turned another
                # change's register would be turned back by that change.
                for sink, new in moved.items():
                    before = release_sim.sinks.get(sink, patched_sim.sinks.get(sink, new))
                    if sink not in registers and not np.array_equal(new, before):
                        return None
                for register in registers:
                    final = moved.get(register, release_sim.sinks[register])
                    if not np.array_equal(final, patched_sim.sinks[register]):
                        fixed.discard(register)
            return fixed

        ops = ["tie0", "tie1"] if change.edit == "tie" else list(change.networks)

        # Named pins: an input pin is edited alone, an output pin at every
        # load of its net but those left out of the comparison (scan inputs).
        # The edits stand only together.
        plans = []
        for op in ops if change.points else []:
            plan = []
            for point in change.points:
                name, pin = point.rsplit("/", 1)
                if name not in release.instances or pin not in release.instances[name][1]:
                    fail(f"change {change.name}: no pin {point} in the routed netlist")
                cell = cells[release.instances[name][0]]
                net = release.instances[name][1][pin][0]
                loads = [point]
                if cell.pins.get(pin) == "output":
                    loads = [f"{load}/{load_pin}" for load, load_pin in first_sim.loads.get(net, []) if load != "assign"]
                    loads = [load for load in loads if not any(fnmatch.fnmatchcase(load, pattern) for pattern in args.ignore)]
                    if not loads:
                        fail(f"change {change.name}: {point} drives no load to edit")
                plan.append({"pins": loads, "net": net, "depth": 0, "op": op, "fixes": []})
            if outcome(plan) == set(registers):
                plans.append(plan)
        if change.points and not plans:
            fail(f"change {change.name}: the edits at {' '.join(change.points)} don't make {', '.join(registers)} match")

        edits = []
        for pins, net, depth in [] if change.points else targets:
            for op in ops:
                edit = {"pins": [f"{name}/{pin}" for name, pin in pins], "net": net, "depth": depth, "op": op}
                fixed = outcome([edit])
                if fixed:
                    edit["fixes"] = sorted(fixed)
                    edits.append(edit)

        # plans: one edit for every register, or one edit for each
        if not change.points:
            plans = [[edit] for edit in edits if set(edit["fixes"]) == set(registers)]
        if not plans:
            choices = [[edit for edit in edits if edit["fixes"] == [register]] for register in registers]
            combined = [[]]
            for options in choices:
                combined = [plan + [edit] for plan in combined for edit in options][:64]
            plans = [plan for plan in combined if plan and outcome(plan) == set(registers)]
        if not plans:
            fail(f"change {change.name}: no edit of the pins in the cones of {', '.join(registers)} makes them match")
        network_entries = {}
        for op, network in change.networks.items():
            network_entries[op] = [{"kind": kind + args.flavor, "base": kind, "inputs": inputs,
                                    "pins": [pin for pin, direction in cells[kind + args.flavor].pins.items()
                                             if direction == "input"],
                                    "spare": change.spares.get((op, position))}
                                   for position, (kind, inputs) in enumerate(network)]
        result["changes"].append({"name": change.name, "registers": registers, "literals": literals,
                                  "plans": plans, "networks": network_entries})
        print(f"spare eco: change {change.name}: {len(registers)} registers, "
              f"{f'{len(change.points)} named pins' if change.points else f'{len(targets)} edits tried'}, "
              f"{len(plans)} plans stand: " + "; ".join(", ".join(f"{' '.join(edit['pins'])} {edit['op']}" for edit in plan)
                                                       for plan in plans[:4]))
    uncovered = sorted(changed - covered)
    if uncovered:
        fail(f"changed registers that no change of the mapping covers: {uncovered}")

    # places of the spares and of the cones' cells, in microns
    locations = read_locations(args.def_file)
    result["spares"] = {name: {"kind": kind, "cluster": cluster, "used": name in used,
                               "x": locations[name][0] / 1000.0, "y": locations[name][1] / 1000.0}
                        for name, (kind, cluster) in spares.items() if name in locations}

    # whether the registers keep the plan's reach to a spare of each kind
    # once a spare is taken, by itself, besides those taken before
    most, p95 = (float(value) for value in args.reach_limit.split(":"))
    apart = [tuple(float(value) for value in box.split(":")) for box in args.apart]
    places = []
    for name, (cell_name, _) in release.instances.items():
        cell = cells.get(cell_name)
        if cell is None or cell.state is None or name in spares or name not in locations:
            continue
        x, y = locations[name][0] / 1000.0, locations[name][1] / 1000.0
        if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in apart):
            places.append((x, y))
    registers = np.array(places)
    for kind in sorted(kinds):
        if kind.startswith("TIE"):
            continue
        names = [name for name, (other, _) in spares.items() if other == kind and name not in used and name in locations]
        points = np.array([(result["spares"][name]["x"], result["spares"][name]["y"]) for name in names])
        distances = np.abs(registers[:, None, 0] - points[None, :, 0]) + np.abs(registers[:, None, 1] - points[None, :, 1])
        order = np.argsort(distances, axis=1)
        nearest = distances[np.arange(len(registers)), order[:, 0]]
        second = distances[np.arange(len(registers)), order[:, 1]]
        for index, name in enumerate(names):
            reach = np.where(order[:, 0] == index, second, nearest)
            result["spares"][name]["reach_um"] = round(float(reach.max()), 2)
            result["spares"][name]["reach_ok"] = bool(reach.max() <= most and np.percentile(reach, 95) <= p95)
    result["used_before"] = sorted(used)
    with open(args.candidates, "w") as handle:
        handle.write(f"set candidates {tcl(result)}\n")
    ties = sum(1 for kind, _ in spares.values() if kind.startswith("TIELO"))
    print(f"spare eco: {len(changes)} changes, {sum(len(c['plans']) for c in result['changes'])} plans stand, "
          f"{len(spares) - ties - len(used)} spares free besides the clusters' {ties} ties")


if __name__ == "__main__":
    main()
