#!/usr/bin/env python3
"""Routed length of the PHY wires in the strip under the partitions, by channel and lane, from the top's DEF."""

import re
import statistics
import sys

from cells_layout import layout_parser, read_def, read_lefs
from flat_tables import Missing, table, write_json

ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_OPTIONS = ("USE", "SOURCE", "WEIGHT", "PROPERTY", "NONDEFAULTRULE", "FIXEDBUMP", "FREQUENCY", "ORIGINAL",
               "PATTERN", "ESTCAP", "SHIELDNET", "XTALK")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
PORT = re.compile(r"^phy_(tx|rx)(\d+)_sym\[(\d+)\]$")
HOPS = 32


def statements(handle, section):
    """The statements of a DEF section, each as one string, up to its END line, and the count it declares."""
    declared, pending, found = None, "", []
    for line in handle:
        text = line.strip()
        if declared is None:
            if text.startswith(section + " "):
                words = text.split()
                if len(words) < 2 or not words[1].isdigit():
                    raise Missing(f"unparsed line: {text[:120]}")
                declared = int(words[1])
            continue
        if text.startswith("END " + section):
            if pending.strip():
                raise Missing(f"{section} ends inside a statement: {pending.strip()[:120]}")
            return declared, found
        if not text or text.startswith("#"):
            continue
        pending += " " + text
        if text.endswith(";"):
            found.append(pending.strip()[:-1].strip())
            pending = ""
    if declared is None:
        raise Missing(f"the DEF has no {section} section")
    raise Missing(f"the DEF stops inside its {section} section")


def read_ports_and_nets(path):
    """Ports with their direction, and nets with their connections and raw wiring, of a DEF."""
    try:
        handle = open(path)
    except OSError:
        raise Missing(f"DEF {path} is missing")
    with handle:
        declared, found = statements(handle, "PINS")
        ports = {}
        for statement in found:
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                raise Missing(f"unparsed pin: {statement[:120]}")
            name = words[1].replace("\\", "")
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words[:-1] else ""
            ports[name] = direction
        if len(ports) != declared:
            raise Missing(f"PINS declares {declared} pins, {len(ports)} read")
        declared, found = statements(handle, "NETS")
    nets = {}
    for statement in found:
        name, net = parse_net(statement)
        nets[name] = net
    if len(nets) != declared:
        raise Missing(f"NETS declares {declared} nets, {len(nets)} read")
    return ports, nets


def parse_net(statement):
    """Connections and the routing of one net statement; the routing is measured only when asked."""
    words = statement.split()
    if len(words) < 2 or words[0] != "-":
        raise Missing(f"unparsed net: {statement[:120]}")
    name = words[1].replace("\\", "")
    net = {"connections": [], "wiring": []}
    i = 2
    while i < len(words) and words[i] == "(":
        end = words.index(")", i) if ")" in words[i:] else -1
        if end < i + 3:
            raise Missing(f"unparsed connection in net {name}: {' '.join(words[i:i + 6])}")
        net["connections"].append((words[i + 1].replace("\\", ""), words[i + 2]))
        i = end + 1
    while i < len(words):
        if words[i] != "+" or i + 1 >= len(words):
            raise Missing(f"unparsed net {name} at: {' '.join(words[i:i + 8])}")
        option = words[i + 1]
        end = i + 2
        while end < len(words) and words[end] != "+":
            end += 1
        if option in ROUTING:
            net["wiring"].append(words[i + 2:end])
        elif option not in NET_OPTIONS:
            raise Missing(f"unparsed option + {option} in net {name}")
        i = end
    return name, net


def wire_length(name, net, units):
    """Routed length of a net in um; a net without routing fails (one of vias alone is 0)."""
    total = points = 0
    for wiring in net["wiring"]:
        words = list(wiring)
        i, previous, layer = 0, None, None
        while i < len(words):
            word = words[i]
            if layer is None or word == "NEW":
                if word == "NEW":
                    i += 1
                if i >= len(words) or words[i] in ("(", ")", "NEW"):
                    raise Missing(f"unparsed wiring in net {name}: no layer")
                layer, previous = words[i], None
                i += 1
                while i < len(words) and words[i] in ("TAPER", "TAPERRULE", "STYLE"):
                    i += 1 if words[i] == "TAPER" else 2
                continue
            if word in ("(", "VIRTUAL"):
                virtual = word == "VIRTUAL"
                if virtual:
                    i += 1
                close = words.index(")", i) if ")" in words[i:] else -1
                if words[i] != "(" or close not in (i + 3, i + 4):
                    raise Missing(f"unparsed point in net {name}: {' '.join(words[i:i + 5])}")
                point = []
                for axis, text in enumerate(words[i + 1:i + 3]):
                    if text == "*":
                        if previous is None:
                            raise Missing(f"unparsed point in net {name}: * without a point before")
                        point.append(previous[axis])
                    elif re.fullmatch(r"-?\d+", text):
                        point.append(int(text))
                    else:
                        raise Missing(f"unparsed point in net {name}: {' '.join(words[i:close + 1])}")
                if previous is not None and not virtual:
                    dx, dy = abs(point[0] - previous[0]), abs(point[1] - previous[1])
                    if dx and dy:
                        raise Missing(f"unparsed segment in net {name}: {previous} to {point} is not straight")
                    total += dx + dy
                previous = point
                points += 1
                i = close + 1
            elif word == "RECT":
                if words[i + 1:i + 2] != ["("] or words[i + 6:i + 7] != [")"]:
                    raise Missing(f"unparsed patch in net {name}: {' '.join(words[i:i + 7])}")
                i += 7
            elif word == "MASK":
                i += 2
            elif previous is not None and re.fullmatch(r"[A-Za-z_][\w\-\[\]./]*", word):
                i += 1  # a via at the point before, with its orientation
                if i < len(words) and words[i] in ORIENTS:
                    i += 1
            else:
                raise Missing(f"unparsed wiring in net {name}: {' '.join(words[i:i + 6])}")
    if points == 0:
        raise Missing(f"net {name} has no routed wire")
    return total / units


class Design:
    """The top's connectivity, with the kit's and the blocks' pin directions."""

    def __init__(self, components, masters, ports, nets):
        self.components, self.masters, self.ports, self.nets = components, masters, ports, nets
        self.net_of = {}
        for name, net in nets.items():
            for connection in net["connections"]:
                self.net_of[connection] = name

    def master(self, component):
        name = self.components.get(component, {}).get("master")
        if name not in self.masters:
            raise Missing(f"{component} ({name}) has no master in the LEFs")
        return self.masters[name]

    def is_block(self, component):
        return self.master(component)["class"].startswith("BLOCK")

    def is_register(self, component):
        return "CLK" in self.master(component)["pins"]

    def direction(self, component, pin):
        if component == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports.get(pin, ""), "")
        return self.master(component)["pins"].get(pin, "")

    def pins(self, component, direction):
        return [pin for pin, way in self.master(component)["pins"].items() if way == direction]

    def port_net(self, port):
        if port not in self.ports:
            raise Missing(f"the DEF has no port {port}")
        net = self.net_of.get(("PIN", port))
        if net is None:
            raise Missing(f"port {port} is on no net")
        return net

    def loads(self, net, source):
        """Connections of a net other than its source, each a cell input, a block pin or a top output."""
        return [c for c in self.nets[net]["connections"] if c != source]


def trace_transmit(design, port):
    """The nets from the driver in front of the port buffer to the phy_tx port, and that driver."""
    net, chain, side = design.port_net(port), [], 0
    for _ in range(HOPS):
        chain.append(net)
        connections = design.nets[net]["connections"]
        cells = [c for c in connections if c[0] != "PIN" and not design.is_block(c[0])
                 and design.direction(*c) == "OUTPUT"]
        blocks = [c for c in connections if c[0] != "PIN" and design.is_block(c[0])]
        if len(cells) > 1 or (not cells and len(blocks) != 1):
            raise Missing(f"{port}: net {net} has {len(cells)} cell drivers and {len(blocks)} block pins")
        side += len(connections) - 2
        if not cells:
            return chain, {"block": blocks[0][0], "pin": blocks[0][1]}, side
        cell = cells[0][0]
        if design.is_register(cell):
            return chain, {"register": cell}, side
        inputs = design.pins(cell, "INPUT")
        if len(inputs) != 1:
            raise Missing(f"{port}: {cell} on the way has {len(inputs)} inputs")
        if (cell, inputs[0]) not in design.net_of:
            raise Missing(f"{port}: {cell} {inputs[0]} is on no net")
        net = design.net_of[(cell, inputs[0])]
    raise Missing(f"{port}: no driver within {HOPS} nets")


def trace_forward(design, net, source, port, through_any):
    """Nets from a net forward through cells to registers' data pins and to block pins.

    With through_any every combinational cell is passed, otherwise only those of one input
    (buffers, inverters, delay cells). Returns the nets, the registers and block pins
    reached, and the count of other loads (scan inputs, other logic).
    """
    chain, registers, blocks, side, todo, seen = [], [], [], 0, [(net, source)], set()
    while todo:
        net, source = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        chain.append(net)
        if len(chain) > HOPS:
            raise Missing(f"{port}: more than {HOPS} nets on the way")
        for component, pin in design.loads(net, source):
            if component == "PIN":
                side += 1
            elif design.is_block(component):
                blocks.append({"block": component, "pin": pin})
            elif design.direction(component, pin) != "INPUT":
                continue
            elif design.is_register(component):
                if pin == "D":
                    registers.append(component)
                else:
                    side += 1
            elif through_any or len(design.pins(component, "INPUT")) == 1:
                for output in design.pins(component, "OUTPUT"):
                    if (component, output) in design.net_of:
                        todo.append((design.net_of[(component, output)], (component, output)))
            else:
                side += 1
    return chain, registers, blocks, side


def trace_receive(design, port, into_partition):
    """Nets from a phy_rx port to its capture register, and from there into the partition's pin."""
    chain, registers, blocks, side = trace_forward(design, design.port_net(port), ("PIN", port), port, True)
    if blocks:
        raise Missing(f"{port} reaches {blocks[0]['block']} {blocks[0]['pin']} before a register")
    if len(registers) != 1:
        raise Missing(f"{port} reaches {len(registers)} registers, not one")
    register = registers[0]
    found = {"capture": chain, "register": register, "side": side, "into": [], "block": None}
    outputs = [p for p in design.pins(register, "OUTPUT") if (register, p) in design.net_of]
    if not into_partition:
        return found
    if len(outputs) != 1:
        raise Missing(f"{port}: register {register} has {len(outputs)} connected outputs")
    chain, _, blocks, side = trace_forward(design, design.net_of[(register, outputs[0])], (register, outputs[0]), port,
                                           False)
    if len(blocks) != 1:
        raise Missing(f"{port}: register {register} reaches {len(blocks)} block pins, not one")
    found.update({"into": chain, "block": blocks[0], "side": found["side"] + side})
    return found


def spread(values):
    low, high, median = min(values), max(values), statistics.median(values)
    return {"min_um": round(low, 3), "max_um": round(high, 3), "spread_um": round(high - low, 3),
            "ratio": round(high / low, 3) if low else None, "median_um": round(median, 3)}


def main():
    parser = layout_parser(__doc__)
    parser.add_argument("--lanes", type=int, required=True, help="lanes of each channel")
    parser.add_argument("--lane-bits", type=int, required=True, help="bits of each lane on the symbol bus")
    parser.add_argument("--outlier", type=float, required=True, help="a lane over this times its channel's median is marked")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    figures = {"def": args.def_path, "stage": args.stage, "lanes": args.lanes, "lane_bits": args.lane_bits,
               "outlier_ratio": args.outlier, "lane_figure": "sum over the lane's nets, um", "faults": []}
    try:
        masters, _ = read_lefs(args.lef)
        layout = read_def(args.def_path)
        ports, nets = read_ports_and_nets(args.def_path)
        design = Design(layout["components"], masters, ports, nets)
        partitions = sorted(n for n, c in layout["components"].items() if c["master"] == args.partition)
        width = args.lanes * args.lane_bits
        buses = {}
        for port in ports:
            match = PORT.match(port)
            if match:
                buses.setdefault(int(match.group(2)), {}).setdefault(match.group(1), set()).add(int(match.group(3)))
        if not buses:
            raise Missing("the DEF has no phy_tx or phy_rx symbol ports")
        if len(buses) != len(partitions):
            raise Missing(f"{len(buses)} channels of PHY ports but {len(partitions)} partitions of {args.partition}")
        for channel, bus in sorted(buses.items()):
            for way in ("tx", "rx"):
                if bus.get(way) != set(range(width)):
                    raise Missing(f"phy_{way}{channel}_sym has {len(bus.get(way, ()))} bits, not {width} "
                                  f"({args.lanes} lanes of {args.lane_bits})")

        length = {}

        def measure(chain):
            for net in chain:
                if net not in length:
                    length[net] = wire_length(net, nets[net], layout["units"])
            return sum(length[net] for net in chain)

        channels = []
        for channel in sorted(buses):
            record = {"channel": channel, "partition": None, "lanes": [], "channel_nets": [], "bits": []}
            owners = set()

            def transmit(port, pin):
                chain, driver, side = trace_transmit(design, port)
                if driver.get("pin") != pin:
                    raise Missing(f"{port} is driven by {driver}, not by a partition's {pin}")
                owners.add(driver["block"])
                return {"tx_port": port, "tx_um": round(measure(chain), 3), "tx_nets": chain, "tx_driver": driver,
                        "tx_other_loads": side}

            def receive(port, pin):
                found = trace_receive(design, port, pin is not None)
                entry = {"rx_port": port, "rx_capture_um": round(measure(found["capture"]), 3),
                         "rx_into_um": round(measure(found["into"]), 3) if pin else None,
                         "rx_register": found["register"], "rx_capture_nets": found["capture"],
                         "rx_into_nets": found["into"], "rx_other_loads": found["side"]}
                if pin:
                    if found["block"]["pin"] != pin:
                        raise Missing(f"{port} reaches {found['block']}, not a partition's {pin}")
                    owners.add(found["block"]["block"])
                entry["rx_um"] = round(entry["rx_capture_um"] + (entry["rx_into_um"] or 0), 3)
                return entry

            for bit in range(width):
                entry = transmit(f"phy_tx{channel}_sym[{bit}]", f"phy_tx_sym[{bit}]")
                entry.update(receive(f"phy_rx{channel}_sym[{bit}]", f"phy_rx_sym[{bit}]"))
                entry.update({"bit": bit, "lane": bit // args.lane_bits})
                record["bits"].append(entry)
            record["channel_nets"] = [
                {"kind": "tx_en", **transmit(f"phy_tx{channel}_en", "phy_tx_en")},
                {"kind": "rx_valid", **receive(f"phy_rx{channel}_valid", "phy_rx_valid")},
                {"kind": "err", **receive(f"phy_err{channel}", None)},
            ]
            if len(owners) != 1:
                raise Missing(f"channel {channel}'s PHY wires end at {len(owners)} partitions: {' '.join(sorted(owners))}")
            record["partition"] = owners.pop()
            if record["partition"] in [other["partition"] for other in channels]:
                raise Missing(f"channels share the partition {record['partition']}")
            for lane in range(args.lanes):
                bits = [b for b in record["bits"] if b["lane"] == lane]
                lane_figures = {"lane": lane, "nets": len(bits)}
                for key in ("tx_um", "rx_um", "rx_capture_um", "rx_into_um"):
                    lane_figures[key] = round(sum(b[key] for b in bits), 3)
                if not lane_figures["tx_um"] or not lane_figures["rx_um"]:
                    raise Missing(f"lane {lane} of channel {channel} has no wire in one direction")
                record["lanes"].append(lane_figures)
            for way in ("tx", "rx"):
                values = [lane[f"{way}_um"] for lane in record["lanes"]]
                record[f"{way}_spread"] = spread(values)
                median = record[f"{way}_spread"]["median_um"]
                for lane in record["lanes"]:
                    lane[f"{way}_to_median"] = round(lane[f"{way}_um"] / median, 3)
                    lane.setdefault("marks", [])
                    if lane[f"{way}_to_median"] > args.outlier:
                        lane["marks"].append(f"{way} over {args.outlier:g}x median")
            channels.append(record)
    except Missing as problem:
        figures["faults"].append(str(problem))
        write_json(args.json, figures)
        print(f"PHY WIRES FAILED ({args.stage or args.def_path})\n  {problem}")
        return 1

    figures["channels"] = channels
    write_json(args.json, figures)
    bits = args.lane_bits
    print(f"PHY wires in the strip under the partitions ({args.stage or args.def_path}), reported without a limit\n")
    print(f"Each lane is the sum of its {bits} symbol bits' wires (mean = sum / {bits}). Transmit runs from the "
          "partition's pin through the port buffer to phy_tx; receive from phy_rx through the input buffer and "
          "delay cells to the rx_cap register (to cap), and from there into the partition's pin (into chan). "
          f"Nets count whole. A lane over {args.outlier:g}x its channel's median is marked.\n")
    rows = []
    for record in channels:
        for lane in record["lanes"]:
            rows.append([record["channel"], lane["lane"], f"{lane['tx_um']:.1f}", f"{lane['tx_um'] / bits:.2f}",
                         f"{lane['tx_to_median']:.2f}", f"{lane['rx_um']:.1f}", f"{lane['rx_um'] / bits:.2f}",
                         f"{lane['rx_capture_um']:.1f}", f"{lane['rx_into_um']:.1f}", f"{lane['rx_to_median']:.2f}",
                         "; ".join(lane["marks"]) or "-"])
    print(table(["ch", "lane", "tx um", "tx mean", "tx/med", "rx um", "rx mean", "to cap", "into chan", "rx/med", "mark"],
                rows))
    print("\nSpread over each channel's lanes, reported without a limit\n")
    rows = []
    for record in channels:
        for way in ("tx", "rx"):
            figure = record[f"{way}_spread"]
            marked = [str(lane["lane"]) for lane in record["lanes"] if any(m.startswith(way) for m in lane["marks"])]
            rows.append([record["channel"], record["partition"], way, f"{figure['min_um']:.1f}", f"{figure['max_um']:.1f}",
                         f"{figure['median_um']:.1f}", f"{figure['spread_um']:.1f}",
                         f"{figure['ratio']:.2f}" if figure["ratio"] else "n/a", " ".join(marked) or "none"])
    print(table(["ch", "partition", "way", "min um", "max um", "median um", "max-min um", "max/min", "lanes marked"], rows))
    print("\nChannel-wide PHY wires, reported without a limit (err ends at its register, which feeds the top)\n")
    rows = []
    for record in channels:
        for entry in record["channel_nets"]:
            way = "tx" if entry["kind"] == "tx_en" else "rx"
            rows.append([record["channel"], entry[f"{way}_port"], f"{entry[f'{way}_um']:.1f}",
                         entry.get("rx_register") or entry["tx_driver"].get("pin") or entry["tx_driver"].get("register")])
    print(table(["ch", "port", "um", "through"], rows))
    other = sum(b["rx_other_loads"] for record in channels for b in record["bits"])
    print(f"\n{other} other loads on the receive nets counted (the scan chain's next flop on the capture "
          "registers' outputs among them).")
    print("\nPHY WIRES REPORTED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
