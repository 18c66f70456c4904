#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import json
import re
import subprocess
import sys
from collections import defaultdict

# targets from the plan, by level
TARGETS = {
    "lanecodec_chan": {
        "utilization": 54,
        "top_signal_layer": "M6",
        "supply_pin_layer": "M6",
        "chains": 4,
        "pin_sides": [
            ("south", ["phy_tx_*", "phy_rx_*", "rx_clk"]),
            ("north", ["tx_in_*", "rx_out_*", "cfg_*", "dfi_clk"]),
            ("west", ["dfi_rst_n", "rx_rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*"]),
        ],
        "lane_order": ["phy_tx_sym", "phy_rx_sym"],
    },
    "lanecodec": {
        "utilization": 52,
        "aspect": 5.0,
        "top_signal_layer": "M7",
        "supply_pin_layer": "M9",
        "chains": 16,
        "pin_sides": [
            ("south", ["phy_*", "rx_clk*", "dfi_clk"]),
            ("north", ["sch_*"]),
            ("west", ["*rst*_n", "test_mode", "scan_*"]),
        ],
        "lane_order": [f"phy_tx{c}_sym" for c in range(4)] + [f"phy_rx{c}_sym" for c in range(4)],
        "partition_master": "lanecodec_chan",
        "block_gap": 10.0,
        "under_partition": ["phy_tx{c}_*", "phy_rx{c}_*", "phy_err{c}", "rx_clk{c}"],
        "above_channel": ["sch_*{c}_*", "sch_fault{c}"],
        "middle_south": ["dfi_clk"],
    },
}

TURNED = {"W", "E", "FW", "FE"}
DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PASS_THROUGH = ("BUF", "INV", "HB")


def read_settings(path):
    """Every Tcl array of the settings file, as a dict of dicts of strings."""
    script = (
        f"source {{{path}}}\n"
        "foreach name [info globals *_settings] {\n"
        "  if {![array exists ::$name]} continue\n"
        "  foreach key [array names ::$name] {\n"
        "    puts \"$name\\t$key\\t[string map {\\n { } \\t { }} [set ::${name}($key)]]\"\n"
        "  }\n"
        "}\n"
    )
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, key, value = line.split("\t", 2)
        settings.setdefault(name, {})[key] = value
    return settings


def tcl_list(text):
    """Splits a Tcl list of words and braced groups."""
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                items.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def read_lef_sizes(paths):
    sizes, classes, sites = {}, {}, {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1:
                macro = (words[0], words[1])
            elif words[0] == "SIZE" and macro:
                size = (float(words[1]), float(words[3]))
                (sites if macro[0] == "SITE" else sizes)[macro[1]] = size
            elif words[0] == "CLASS" and macro and macro[0] == "MACRO":
                classes[macro[1]] = words[1]
            elif words[0] == "END" and macro and len(words) > 1 and words[1] == macro[1]:
                macro = None
    return sizes, classes, sites


def read_def(path):
    text = open(path).read()
    design = {"units": 1000, "die": [], "rows": [], "components": {}, "pins": {}, "nets": {}}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = int(units.group(1))
    die = re.search(r"DIEAREA(.*?);", text, re.S)
    points = [tuple(map(int, p)) for p in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    design["die"] = points
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (-?\d+) (-?\d+)", text, re.M):
        site, x, y, across, up, step_x, step_y = row.groups()
        design["rows"].append({"site": site, "x": int(x), "y": int(y), "across": int(across), "up": int(up),
                               "step_x": int(step_x), "step_y": int(step_y)})

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")] if match else []

    for statement in section("COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    for statement in section("PINS"):
        words = statement.split()
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        design["pins"][words[1]] = {
            "supply": bool(re.search(r"\+ USE (POWER|GROUND)", statement)),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
        }
    for statement in section("NETS"):
        name = statement.split()[1]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
    return design


def side_of(point, polygon):
    """The edge of the die that a pin stands on, named by the outside it faces."""
    x, y = point
    best = None
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if y0 == y1 and min(x0, x1) <= x <= max(x0, x1):
            distance, probe, names = abs(y - y0), (x, y0 + 1), ("south", "north")
        elif x0 == x1 and min(y0, y1) <= y <= max(y0, y1):
            distance, probe, names = abs(x - x0), (x0 + 1, y), ("west", "east")
        else:
            continue
        if best is None or distance < best[0]:
            best = (distance, names[0] if inside(probe, polygon) else names[1])
    return best[1] if best else None


def inside(point, polygon):
    x, y = point
    result = False
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            result = not result
    return result


def polygon_area(polygon):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]))) / 2


def bus_index(name, bus):
    match = re.fullmatch(re.escape(bus) + r"\\?\[(\d+)\\?\]", name)
    return int(match.group(1)) if match else None


class Checker:
    def __init__(self, level, design, settings, sizes, classes, sites, stage):
        self.level = level
        self.design = design
        self.settings = settings
        self.sizes = sizes
        self.classes = classes
        self.sites = sites
        self.stage = stage
        self.target = TARGETS[level]
        self.faults = []
        self.figures = {}

    def fault(self, text):
        self.faults.append(text)

    def micron(self, value):
        return value / self.design["units"]

    def run(self):
        self.blocks = self.block_boxes()
        for check in (self.layers, self.outline, self.utilization, self.pins, self.channels, self.macros, self.row,
                      self.scan):
            check()

    def box_of(self, component):
        width, height = self.sizes.get(component["master"], (0, 0))
        if component["orient"] in TURNED:
            width, height = height, width
        x, y = self.micron(component["x"]), self.micron(component["y"])
        return (x, y, x + width, y + height)

    def block_boxes(self):
        """Every placed hard block, by instance name, with its master and box."""
        blocks = {}
        for name, component in self.design["components"].items():
            if self.classes.get(component["master"]) == "BLOCK" and component["x"] is not None:
                blocks[name.replace("\\", "")] = (component["master"], self.box_of(component))
        return blocks

    def die_box(self):
        xs = [self.micron(x) for x, _ in self.design["die"]]
        ys = [self.micron(y) for _, y in self.design["die"]]
        return (min(xs), min(ys), max(xs), max(ys))

    def outline(self):
        aspect = self.target.get("aspect")
        if not aspect:
            return
        x0, y0, x1, y1 = self.die_box()
        measured = (x1 - x0) / (y1 - y0)
        self.figures["aspect"] = round(measured, 3)
        if abs(measured - aspect) > 0.01 * aspect:
            self.fault(f"outline {x1 - x0:.3f} x {y1 - y0:.3f} um is {measured:.2f}:1, planned {aspect:g}:1")

    def layers(self):
        place = self.settings.get("place_settings", {})
        grid = self.settings.get("grid_settings", {})
        signal = place.get("signal_layers", "")
        top = signal.split("-")[-1] if signal else None
        self.figures["signal_layers"] = signal
        # A level may keep its signals below the top layer, as the partition
        # does to leave M6 to the top, but never above it.
        if top not in LAYERS or LAYERS.index(top) > LAYERS.index(self.target["top_signal_layer"]):
            self.fault(f"signal layers {signal or 'unset'}: the level routes up to {self.target['top_signal_layer']}")
        pins = grid.get("pin_layers", "")
        if self.target["supply_pin_layer"] not in pins.split():
            self.fault(f"supply pins on {pins or 'nothing'}: they belong on {self.target['supply_pin_layer']}")
        limit = LAYERS.index(self.target["top_signal_layer"])
        for name, pin in self.design["pins"].items():
            if pin["supply"]:
                continue
            if pin["layer"] and pin["layer"] in LAYERS and LAYERS.index(pin["layer"]) > limit:
                self.fault(f"pin {name} on {pin['layer']}, above {self.target['top_signal_layer']}")

    def core_area(self):
        """The area that the rows span, which is the core."""
        x0 = y0 = x1 = y1 = None
        for row in self.design["rows"]:
            width, height = self.sites.get(row["site"], (0, 0))
            right = self.micron(row["x"] + (row["across"] - 1) * row["step_x"]) + width
            top = self.micron(row["y"] + (row["up"] - 1) * row["step_y"]) + height
            left, bottom = self.micron(row["x"]), self.micron(row["y"])
            x0 = left if x0 is None else min(x0, left)
            y0 = bottom if y0 is None else min(y0, bottom)
            x1 = right if x1 is None else max(x1, right)
            y1 = top if y1 is None else max(y1, top)
        return 0.0 if x0 is None else (x1 - x0) * (y1 - y0)

    def utilization(self):
        """Cells and SRAMs over the core less the partitions, as the outline was sized."""
        floorplan = self.settings.get("floorplan_settings", {})
        planned = float(floorplan.get("utilization_target", "nan"))
        if planned != self.target["utilization"]:
            self.fault(f"utilization target {floorplan.get('utilization_target')} in the settings, "
                       f"{self.target['utilization']} in the plan")
        core = self.core_area()
        if not core:
            self.fault("no rows in the layout")
            return
        cells = 0.0
        for component in self.design["components"].values():
            master = component["master"]
            if self.classes.get(master) == "BLOCK" or master.startswith("TAPCELL"):
                continue
            width, height = self.sizes.get(master, (0, 0))
            cells += width * height
        partitions = srams = 0.0
        for master, box in self.blocks.values():
            area = (box[2] - box[0]) * (box[3] - box[1])
            if master == self.target.get("partition_master"):
                partitions += area
            else:
                srams += area
        measured = 100 * (cells + srams) / (core - partitions)
        self.figures["utilization_pct"] = round(measured, 1)
        self.figures["core_area_um2"] = round(core, 1)
        self.figures["cell_area_um2"] = round(cells, 1)
        if self.blocks:
            self.figures["sram_area_um2"] = round(srams, 1)
            self.figures["partition_area_um2"] = round(partitions, 1)
        low = self.target["utilization"] - float(floorplan.get("utilization_below", 5))
        high = self.target["utilization"] + float(floorplan.get("utilization_above", 10))
        if not low <= measured <= high:
            self.fault(f"utilization {measured:.1f}% outside {low:.0f} to {high:.0f}%")

    def pins(self):
        die = self.design["die"]
        for side, patterns in self.target["pin_sides"]:
            for name, pin in self.design["pins"].items():
                plain = name.replace("\\", "")
                if not any(fnmatch.fnmatchcase(plain, p) for p in patterns):
                    continue
                if pin["x"] is None:
                    self.fault(f"pin {plain} is not placed")
                    continue
                found = side_of((pin["x"], pin["y"]), die)
                if found != side:
                    self.fault(f"pin {plain} on the {found} edge, planned {side}")
        for bus in self.target["lane_order"]:
            bits = sorted((bus_index(n, bus), p["x"]) for n, p in self.design["pins"].items()
                          if bus_index(n, bus) is not None and p["x"] is not None)
            if not bits:
                self.fault(f"bus {bus} has no placed pins")
                continue
            if any(b[1] >= a[1] for a, b in zip(bits[1:], bits[:-1])):
                self.fault(f"bus {bus} is not in lane order west to east")

    def channel_blocks(self, c):
        floorplan = self.settings.get("floorplan_settings", {})
        names = [floorplan.get(key, "") for key in ("partition", "data_sram")]
        return [name % c if "%" in name else name for name in names]

    def channels(self):
        """At the top, each channel's pins lie under its partition or above its own column pair."""
        if "under_partition" not in self.target:
            return
        floorplan = self.settings.get("floorplan_settings", {})
        count = int(floorplan.get("channels", 0))
        pins = {name.replace("\\", ""): pin for name, pin in self.design["pins"].items()
                if pin["x"] is not None and not pin["supply"]}
        for c in range(count):
            partition, sram = self.channel_blocks(c)
            if partition not in self.blocks or sram not in self.blocks:
                continue
            under = self.blocks[partition][1]
            span = (under[0], self.blocks[sram][1][2])
            for kind, patterns, low, high, where in (
                    ("under_partition", self.target["under_partition"], under[0], under[2], f"under {partition}"),
                    ("above_channel", self.target["above_channel"], span[0], span[1], f"above channel {c}")):
                patterns = [p.format(c=c) for p in patterns]
                stray = sorted(n for n, pin in pins.items() if any(fnmatch.fnmatchcase(n, p) for p in patterns)
                               and not low <= self.micron(pin["x"]) <= high)
                if stray:
                    self.fault(f"pins of channel {c} not {where}: {len(stray)}, such as {stray[0]}")
        x0, _, x1, _ = self.die_box()
        for name in self.target.get("middle_south", []):
            pin = pins.get(name)
            if pin and abs(self.micron(pin["x"]) - (x0 + x1) / 2) > 1.0:
                self.fault(f"pin {name} stands {self.micron(pin['x']) - (x0 + x1) / 2:+.1f} um from the middle "
                           "of the south edge")

    def macros(self):
        halo = float(self.settings.get("floorplan_settings", {}).get("macro_halo", 0))
        die = self.die_box()
        for name, component in self.design["components"].items():
            if self.classes.get(component["master"]) != "BLOCK":
                continue
            if component["status"] not in ("FIXED", "FIRM", "COVER"):
                self.fault(f"macro {name} is {component['status'].lower()}, not fixed")
            if component["orient"] in TURNED:
                self.fault(f"macro {name} is turned {DEF_ORIENT[component['orient']]}; only R0, R180, MX and MY "
                           "keep its gates upright")
        self.figures["macros"] = len(self.blocks)
        names = sorted(self.blocks)
        for i, name in enumerate(names):
            box = self.blocks[name][1]
            if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
                self.fault(f"macro {name} lies outside the die")
            for other in names[i + 1:]:
                obox = self.blocks[other][1]
                if box[0] < obox[2] and obox[0] < box[2] and box[1] < obox[3] and obox[1] < box[3]:
                    self.fault(f"macros {name} and {other} overlap")
            grown = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
            intruders = 0
            for other, component in self.design["components"].items():
                if component["x"] is None or self.classes.get(component["master"]) == "BLOCK":
                    continue
                x, y = self.micron(component["x"]), self.micron(component["y"])
                width, height = self.sizes.get(component["master"], (0, 0))
                if x < grown[2] and grown[0] < x + width and y < grown[3] and grown[1] < y + height:
                    intruders += 1
            if intruders:
                self.fault(f"{intruders} cells inside the {halo} um keep-out of macro {name}")

    def row(self):
        """At the top: partition c, data SRAM c, partition c + 1 and so on, west to east, close together."""
        limit = self.target.get("block_gap")
        if limit is None:
            return
        count = int(self.settings.get("floorplan_settings", {}).get("channels", 0))
        order = [name for c in range(count) for name in self.channel_blocks(c)]
        missing = [name for name in order if name not in self.blocks]
        if missing:
            self.fault(f"{len(missing)} blocks of the row are not placed, such as {missing[0]}")
            return
        placed = sorted(order, key=lambda name: self.blocks[name][1][0])
        if placed != order:
            self.fault(f"the row reads {', '.join(placed)} from west to east, planned {', '.join(order)}")
            return
        gaps = []
        for west, east in zip(order, order[1:]):
            wbox, ebox = self.blocks[west][1], self.blocks[east][1]
            gap = ebox[0] - wbox[2]
            gaps.append(round(gap, 3))
            if gap > limit:
                self.fault(f"gap of {gap:.2f} um between {west} and {east}, at most {limit:g}")
            if wbox[1] >= ebox[3] or ebox[1] >= wbox[3]:
                self.fault(f"{west} and {east} do not stand side by side in the row")
        self.figures["row_gaps_um"] = gaps

    def scan(self):
        scan = self.settings.get("scan_settings", {})
        chains = int(scan.get("chains", 0))
        if chains != self.target["chains"]:
            self.fault(f"{chains} scan chains in the settings, {self.target['chains']} planned")
        components = self.design["components"]
        plain = [n for n, c in components.items() if re.match(r"DFFHQN", c["master"])]
        flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
        self.figures["scan_flops"] = len(flops)
        if plain:
            self.fault(f"{len(plain)} flops without a scan twin, such as {plain[0]}")
        if self.stage != "placed":
            return

        loads = defaultdict(list)
        output_net = {}
        self.pin_net = {}
        for net, pins in self.design["nets"].items():
            for inst, pin in pins:
                loads[net].append((inst, pin))
                self.pin_net[(inst, pin.replace("\\", ""))] = net
                if inst != "PIN" and self.is_output(components.get(inst, {}).get("master", ""), pin):
                    output_net[inst] = net
        port_net = {pin: net for net, pins in self.design["nets"].items() for inst, pin in pins if inst == "PIN"}

        # Unused spare flops keep their scan input on their cluster's tie and
        # stand on no chain; a spare that a change has put to use counts.
        spares = {n for n in flops if n.startswith("spare_") and self.pin_net.get((n, "SI"), "").startswith("spare_")}
        self.figures["unused_spare_flops"] = len(spares)
        flops -= spares
        exclude = tcl_list(scan.get("end_exclude", ""))
        seen = set()
        lengths = []
        for k in range(chains):
            start = port_net.get(f"scan_in[{k}]") or port_net.get(f"scan_in\\[{k}\\]")
            if start is None:
                self.fault(f"scan_in[{k}] drives nothing")
                continue
            net, length, last, ended = start, 0, None, False
            while net is not None and length <= len(flops):
                step = self.next_link(net, loads, output_net, components, f"scan_out[{k}]")
                if step == "end":
                    ended = True
                    break
                if step is None:
                    break
                inst, kind = step
                if kind == "flop":
                    if inst in seen:
                        self.fault(f"flop {inst} is on two chains")
                        break
                    seen.add(inst)
                    length += 1
                    last = inst
                net = output_net.get(inst)
            lengths.append(length)
            if not ended:
                self.fault(f"scan chain {k} does not reach scan_out[{k}] (stops after {length} flops)")
            elif last and any(fnmatch.fnmatchcase(last.replace("\\", ""), p) for p in exclude):
                self.fault(f"scan chain {k} ends on synchronizer stage {last}")
        self.figures["chain_lengths"] = lengths
        missing = len(flops - seen)
        if missing:
            self.fault(f"{missing} scan flops are on no chain")

    @staticmethod
    def is_output(master, pin):
        return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")

    def next_link(self, net, loads, output_net, components, end_port):
        """The next flop or lockup latch on the chain from this net, through repeaters."""
        frontier, visited = [net], set()
        while frontier:
            current = frontier.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN":
                    if pin.replace("\\", "") == end_port:
                        return "end"
                    continue
                master = components.get(inst, {}).get("master", "")
                plain = pin.replace("\\", "")
                if self.classes.get(master) == "BLOCK" and plain.startswith("scan_in["):
                    # a hardened block's own chain, from its scan_in[k] to its scan_out[k]
                    frontier.append(self.pin_net.get((inst, plain.replace("scan_in", "scan_out"))))
                    continue
                if master.startswith("SDFH") and pin == "SI":
                    return inst, "flop"
                if master.startswith("DLL") and pin == "D":
                    return inst, "latch"
                if master.startswith(PASS_THROUGH) and pin == "A" and inst in output_net:
                    frontier.append(output_net[inst])
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--stage", choices=["floorplan", "placed"], default="placed")
    parser.add_argument("--json")
    args = parser.parse_args()

    sizes, classes, sites = read_lef_sizes(args.lef)
    checker = Checker(args.level, read_def(args.def_file), read_settings(args.settings),
                      sizes, classes, sites, args.stage)
    checker.run()
    for name, value in checker.figures.items():
        print(f"{name}: {value}")
    if args.json:
        with open(args.json, "w") as out:
            json.dump({"faults": checker.faults, "figures": checker.figures}, out, indent=1)
    if checker.faults:
        print(f"FLOORPLAN CHECK FAILED: {args.level}, {len(checker.faults)} faults")
        for text in checker.faults:
            print(f"  {text}")
        sys.exit(1)
    print(f"FLOORPLAN CHECK PASSED: {args.level}")


if __name__ == "__main__":
    main()
