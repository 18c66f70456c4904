#!/usr/bin/env python3
"""Checks the top's hand-off views against the routed top.

Timing: for every signal port, the Liberty's figure at zero slew and zero
external load must lie within the tolerance of the same figure from the
top's own timing at that corner (scripts/handoff_timing.tcl), and the
Liberty and the top's timing must name the same ports. An input's setup
figure is its delay to the capturing pin less that clock's arrival there
plus the setup time, and its hold figure the other way round, both with
the top's derates, which the views keep inside those arcs. An output's
figures are its early and late arrival from the clock's edge, and a
clock's the earliest and latest arrival at any of its sinks, with a
macro's own tree from its Liberty, both plain as the views' delay arcs
are. Every arc of a port must be met on both sides.

Layout: every pin of the LEF must have exactly the name, layers and boxes
of the final DEF's pin, the supply pins those of the DEF's pins and mesh
stripes on the supply layers, and the obstructions must lie on the closed
layers only and leave every pin free."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from merge_mode_views import Attribute, Group, Parser  # noqa: E402

CHECKED_TYPES = {"setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path", "max_clock_tree_path"}
IGNORED_TYPES = {"min_pulse_width", "minimum_period"}


class CheckError(Exception):
    pass


# Liberty

def group_text(text, start):
    """The text of the group whose opening brace is the first one at or
    after start, comments skipped."""
    at = text.index("{", start)
    depth = 0
    position = at
    while position < len(text):
        if text.startswith("/*", position):
            position = text.index("*/", position) + 2
            continue
        char = text[position]
        if char == '"':
            position = text.index('"', position + 1)
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
        position += 1
    raise CheckError("unbalanced braces")


def numbers(attribute_text):
    rows = re.findall(r'"([^"]*)"', attribute_text)
    if not rows:
        raise CheckError(f"no values in '{attribute_text[:60]}'")
    return [[float(value) for value in row.split(",") if value.strip()] for row in rows]


def attribute_value(group, name):
    """A simple attribute's value without quotes, or a complex one's
    arguments as written."""
    for child in group.children:
        if not isinstance(child, Attribute):
            continue
        if match := re.match(rf"^{name}\s*:\s*(.*?)\s*;$", child.text, re.S):
            return match.group(1).strip('"')
        if match := re.match(rf"^{name}\s*\((.*)\)\s*;$", child.text, re.S):
            return match.group(1)
    return None


class Library:
    def __init__(self, path):
        self.path = path
        with open(path) as file:
            self.text = file.read()
        self.templates = {}
        for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", self.text):
            body = group_text(self.text, match.start())
            variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", body))
            indices = {key: numbers(value)[0] for key, value in re.findall(r"(index_\d)\s*(\([^)]*\))", body)}
            self.templates[match.group(1)] = (variables, indices)
        self.pins = {}
        for match in re.finditer(r'(?<![\w_])pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', self.text):
            self.pins.setdefault(match.group(1), match.start())

    def pin(self, name):
        if name not in self.pins:
            raise CheckError(f"{self.path} has no pin {name}")
        groups = Parser(group_text(self.text, self.pins[name])).statements()
        if len(groups) != 1 or not isinstance(groups[0], Group):
            raise CheckError(f"{self.path}: cannot read pin {name}")
        return groups[0]

    def timing(self, name, mode=None):
        """The pin's timing groups, those of another mode left out."""
        pin = self.pin(name)
        result = []
        for group in pin.groups("timing"):
            if mode is not None:
                tag = attribute_value(group, "mode")
                if tag is not None and mode not in re.findall(r'"([^"]*)"', tag)[1:]:
                    continue
            result.append(group)
        return pin, result

    def table(self, group, kind, point):
        """A table of the group, such as rise_constraint, at a point given
        as {variable: value}, interpolated linearly."""
        tables = group.groups(kind)
        if len(tables) != 1:
            raise CheckError(f"{self.path}: {len(tables)} {kind} tables in one timing group")
        table = tables[0]
        template = table.args.strip()
        variables, indices = self.templates.get(template, ({}, {}))
        own = {key: numbers(child.text)[0] for child in table.children if isinstance(child, Attribute)
               for key in re.findall(r"^(index_\d)", child.text)}
        indices = {**indices, **own}
        values_text = [child.text for child in table.children if isinstance(child, Attribute) and child.text.startswith("values")]
        if len(values_text) != 1:
            raise CheckError(f"{self.path}: a {kind} table without values")
        values = numbers(values_text[0])
        if template == "scalar":
            return values[0][0]
        axes = []
        for key in sorted(variables):
            variable = variables[key]
            if variable not in point:
                raise CheckError(f"{self.path}: no value given for {variable} of {template}")
            axes.append((indices[key.replace("variable", "index")], point[variable]))
        if len(axes) == 1:
            return interpolate(axes[0][0], values[0], axes[0][1])
        rows = [interpolate(axes[1][0], row, axes[1][1]) for row in values]
        return interpolate(axes[0][0], rows, axes[0][1])


def interpolate(index, values, at):
    if len(index) != len(values):
        raise CheckError("a table whose values don't match its index")
    if len(index) == 1:
        return values[0]
    upper = next((i for i in range(1, len(index)) if index[i] >= at), len(index) - 1)
    lower = upper - 1
    share = (at - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


def liberty_figures(library, name):
    """{(check, clock pin, edge, side): figure} of one pin of the model, at
    zero slew and no load beyond the pin's own."""
    pin, groups = library.timing(name)
    capacitance = attribute_value(pin, "capacitance")
    figures = {}
    for group in groups:
        kind = attribute_value(group, "timing_type")
        if kind in IGNORED_TYPES:
            continue
        if kind not in CHECKED_TYPES:
            raise CheckError(f"{library.path}: pin {name} has a timing group of type {kind}, which the check can't compare")
        related = attribute_value(group, "related_pin") or name
        if kind in ("setup_rising", "hold_rising"):
            check = kind.split("_")[0]
            for edge in ("rise", "fall"):
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                figures[(check, related, edge, "-")] = library.table(group, f"{edge}_constraint", point)
        elif kind == "rising_edge":
            side = "early" if attribute_value(group, "sdf_cond") is not None else "late"
            point = {"input_net_transition": 0.0, "total_output_net_capacitance": float(capacitance)}
            for edge in ("rise", "fall"):
                key = ("output", related, edge, side)
                if key in figures:
                    raise CheckError(f"{library.path}: pin {name} has two {side} output groups")
                figures[key] = library.table(group, f"cell_{edge}", point)
        else:
            side = "early" if kind.startswith("min") else "late"
            for edge in ("rise", "fall"):
                figures[("insertion", name, edge, side)] = library.table(group, f"cell_{edge}", {"input_net_transition": 0.0})
    return figures


def macro_tree(library, pin_name, mode, side, edge, slew):
    """A macro's own clock tree delay behind its pin, 0 where it has none."""
    _, groups = library.timing(pin_name, mode)
    wanted = "min_clock_tree_path" if side == "early" else "max_clock_tree_path"
    found = [group for group in groups if attribute_value(group, "timing_type") == wanted]
    if len(found) > 1:
        raise CheckError(f"{library.path}: pin {pin_name} has {len(found)} {wanted} groups in mode {mode}")
    if not found:
        return 0.0
    return library.table(found[0], f"cell_{edge}", {"input_net_transition": slew})


# the top's timing

def read_timing(path, macro_libraries, mode):
    """{port: {key: figure}} of the top's own timing, and each port's
    interface."""
    figures = defaultdict(dict)
    interfaces = {}
    with open(path) as file:
        rows = [line.rstrip("\n").split("\t") for line in file if line.strip()]
    if not rows:
        raise CheckError(f"{path} is empty")
    for row in rows:
        interface, port, kind = row[:3]
        interfaces[port] = interface
        found = figures[port]
        try:
            if kind == "none" and len(row) == 3:
                continue
            if kind == "bound" and len(row) == 10:
                edge, clock = row[3], row[4]
                arrival, required = float(row[5]), float(row[7])
                found[("bound", clock, edge, "-")] = required - arrival
            elif kind in ("setup", "hold") and len(row) == 10:
                edge, clock = row[3], row[4]
                arrival, start, required, period = map(float, row[5:9])
                if clock == "-":
                    raise CheckError(f"{path}: {port} has a {kind} check without a clock")
                delay = arrival - start
                value = delay + period - required if kind == "setup" else required - delay
                key = (kind, clock, edge, "-")
                found[key] = max(found.get(key, value), value)
            elif kind == "output" and len(row) == 7:
                edge, clock = row[3], row[4]
                found[("output", clock, edge, "early")] = float(row[5])
                found[("output", clock, edge, "late")] = float(row[6])
            elif kind == "sink" and len(row) == 12:
                edge, clock = row[3], row[4]
                early, late = float(row[5]), float(row[6])
                pin, sink_kind, master = row[7], row[8], row[9]
                slew_min, slew_max = float(row[10]), float(row[11])
                if sink_kind == "macro":
                    if master not in macro_libraries:
                        raise CheckError(f"{path}: no Liberty given for {master}")
                    pin_name = pin.rsplit("/", 1)[1]
                    early += macro_tree(macro_libraries[master], pin_name, mode, "early", edge, slew_min)
                    late += macro_tree(macro_libraries[master], pin_name, mode, "late", edge, slew_max)
                for side, value, pick in (("early", early, min), ("late", late, max)):
                    key = ("insertion", port, edge, side)
                    found[key] = pick(found.get(key, value), value)
            else:
                raise CheckError(f"{path}: cannot read '{chr(9).join(row)}'")
        except ValueError as error:
            raise CheckError(f"{path}: cannot read '{chr(9).join(row)}' ({error})")
    return figures, interfaces


def check_timing(args, report):
    failures = []
    rows = []
    for corner in args.corners:
        library = Library(os.path.join(args.views, f"{args.level}_{corner}.lib"))
        macros = {}
        for path in [args.partition_liberty.format(corner=corner)] + args.sram_liberty:
            macro = Library(path)
            cells = re.findall(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)', macro.text)
            if len(cells) != 1:
                raise CheckError(f"{path}: expected one cell")
            macros[cells[0]] = macro
        top, interfaces = read_timing(os.path.join(args.timing, f"timing_{corner}.tsv"), macros, args.macro_mode)
        signal_pins = set(library.pins) - set(args.supply_nets)
        for port in sorted(signal_pins - set(top)):
            failures.append(f"{corner} {port}: the Liberty has the pin, the top's timing has no row for it")
        for port in sorted(set(top) - signal_pins):
            failures.append(f"{corner} {port}: the top's timing has the port, the Liberty has no such pin")
        for port in sorted(top, key=lambda name: (interfaces[name], name)):
            model = liberty_figures(library, port)
            measured = top[port]
            bounds = [key for key in measured if key[0] == "bound"]
            for key in bounds:
                # A bound without the trees has no arc in the model, and the
                # port must have no clocked check either.
                checks = sorted(k for k in model if k[0] in ("setup", "hold"))
                state = "ok" if not checks else "FAIL"
                rows.append({"corner": corner, "interface": interfaces[port], "port": port,
                             "figure": f"bound {key[2]} ({key[1]})", "liberty_ps": None, "top_ps": None,
                             "slack_ps": round(measured[key], 2), "difference_ps": 0.0, "limit_ps": 0.0, "state": state})
                if checks:
                    failures.append(f"{corner} {port}: the top bounds it without the trees, the Liberty has {checks[0][0]} "
                                    f"against {checks[0][1]}")
            for key in sorted((set(model) | set(measured)) - set(bounds)):
                check, clock, edge, side = key
                name = f"{check} {edge}" + (f" {side}" if side != "-" else "") + f" ({clock})"
                if key not in measured:
                    failures.append(f"{corner} {port}: the Liberty has {name}, the top has no such path")
                    continue
                if key not in model:
                    failures.append(f"{corner} {port}: the top has {name}, the Liberty doesn't")
                    continue
                difference = model[key] - measured[key]
                limit = max(args.tolerance_ps, args.tolerance_share * abs(measured[key]))
                state = "ok" if abs(difference) <= limit else "FAIL"
                rows.append({"corner": corner, "interface": interfaces[port], "port": port, "figure": name,
                             "liberty_ps": round(model[key], 2), "top_ps": round(measured[key], 2),
                             "difference_ps": round(difference, 2), "limit_ps": round(limit, 2), "state": state})
                if state != "ok":
                    failures.append(f"{corner} {port} {name}: Liberty {model[key]:.2f} ps, top {measured[key]:.2f} ps, "
                                    f"{difference:+.2f} against {limit:.2f}")
            if not model and not measured:
                rows.append({"corner": corner, "interface": interfaces[port], "port": port, "figure": "no arcs",
                             "liberty_ps": None, "top_ps": None, "difference_ps": 0.0, "limit_ps": 0.0, "state": "ok"})
    report["timing"] = rows

    print(f"{'corner':<6} {'interface':<10} {'figures':>7} {'worst difference':>18}  state")
    summary = defaultdict(list)
    for row in rows:
        summary[(row["corner"], row["interface"])].append(row)
    for (corner, interface), group in sorted(summary.items(), key=lambda item: (args.corners.index(item[0][0]), item[0][1])):
        worst = max(group, key=lambda row: abs(row["difference_ps"]))
        state = "ok" if all(row["state"] == "ok" for row in group) else "FAIL"
        where = f"{worst['difference_ps']:+.2f} ps" if worst["top_ps"] is not None else worst["figure"].split()[0]
        print(f"{corner:<6} {interface:<10} {len(group):>7} {where:>18}  {state}")
    insertion = defaultdict(dict)
    for row in rows:
        if row["figure"].startswith("insertion"):
            _, edge, side = row["figure"].split()[:3]
            insertion[(row["corner"], row["port"])][(edge, side)] = row["liberty_ps"]
    for (corner, port), figures in insertion.items():
        print(f"  insertion {corner} {port:<8} rise {figures.get(('rise', 'early'), 0):7.2f} to "
              f"{figures.get(('rise', 'late'), 0):7.2f} ps, fall {figures.get(('fall', 'early'), 0):7.2f} to "
              f"{figures.get(('fall', 'late'), 0):7.2f} ps")
    return failures


# layout

def nm(value):
    return int(round(float(value) * 1000))


def read_lef(path):
    pins = defaultdict(set)
    obstructions = defaultdict(list)
    size = None
    section = None
    layer = None
    with open(path) as file:
        for line in file:
            if match := re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line):
                size = (nm(match.group(1)), nm(match.group(2)))
            elif match := re.match(r"^\s*PIN\s+(\S+)", line):
                section = match.group(1)
                pins[section]
            elif re.match(r"^\s*OBS\b", line):
                section = "OBS"
            elif match := re.match(r"^\s*LAYER\s+(\S+)\s*;", line):
                layer = match.group(1)
            elif match := re.match(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line):
                box = tuple(nm(value) for value in match.groups())
                if section == "OBS":
                    obstructions[layer].append(box)
                elif section:
                    pins[section].add((layer, box))
                else:
                    raise CheckError(f"{path}: a shape outside any pin: {line.strip()}")
            elif re.match(r"^\s*(POLYGON|VIA)\b", line) and section:
                raise CheckError(f"{path}: the check reads no {line.split()[0]} ({line.strip()})")
    if size is None:
        raise CheckError(f"{path} has no SIZE")
    return pins, obstructions, size


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def def_records(lines, section):
    """The records of a DEF section, each as its tokens."""
    inside = False
    record = []
    for line in lines:
        if not inside:
            if re.match(rf"^{section}\s+\d+\s*;", line):
                inside = True
            continue
        if re.match(rf"^END\s+{section}\b", line):
            return
        for token in line.split():
            if token == ";":
                if record:
                    yield record
                record = []
            else:
                record.append(token)
    raise CheckError(f"the DEF has no complete {section} section")


def points(tokens, start):
    """Points in parentheses from start, with '*' for a repeated value, and
    the index after them."""
    found = []
    position = start
    while position + 3 < len(tokens) and tokens[position] == "(":
        x, y = tokens[position + 1], tokens[position + 2]
        if tokens[position + 3] != ")":
            raise CheckError(f"cannot read a point at {' '.join(tokens[position:position + 5])}")
        last = found[-1] if found else (None, None)
        found.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        position += 4
    return found, position


def read_def(path, supply_layers):
    with open(path) as file:
        lines = file.read().splitlines()
    units = die = None
    for line in lines[:200]:
        if match := re.match(r"^UNITS DISTANCE MICRONS (\d+)", line):
            units = int(match.group(1))
        elif match := re.match(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line):
            die = tuple(int(value) for value in match.groups())
    if units != 1000 or die is None:
        raise CheckError(f"{path}: expected 1000 units a micron and a rectangular die")

    pins = defaultdict(set)
    for record in def_records(lines, "PINS"):
        name = record[1]
        shapes = []
        position = 2
        while position < len(record):
            token = record[position]
            if token == "+" and record[position + 1] == "LAYER":
                layer = record[position + 2]
                position += 3
                while record[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    position += 2
                corners, position = points(record, position)
                if len(corners) != 2:
                    raise CheckError(f"{path}: pin {name} has a LAYER without two corners")
                shapes.append((layer, corners))
            elif token == "+" and record[position + 1] in ("PLACED", "FIXED", "COVER"):
                (x, y), = points(record, position + 2)[0]
                orientation = record[position + 6]
                if orientation not in ORIENTATIONS:
                    raise CheckError(f"{path}: pin {name} has orientation {orientation}")
                for layer, corners in shapes:
                    moved = [ORIENTATIONS[orientation](*corner) for corner in corners]
                    xs, ys = [x + c[0] for c in moved], [y + c[1] for c in moved]
                    pins[name].add((layer, (min(xs), min(ys), max(xs), max(ys))))
                shapes = []
                position += 7
            elif token == "+" and record[position + 1] == "POLYGON":
                raise CheckError(f"{path}: pin {name} has a polygon, which the check reads not")
            else:
                position += 1
        if shapes:
            raise CheckError(f"{path}: pin {name} has shapes without a placement")
        pins[name]

    stripes = defaultdict(set)
    for record in def_records(lines, "SPECIALNETS"):
        net = record[1]
        position = 2
        while position < len(record):
            if record[position] in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and position + 2 < len(record):
                layer, width = record[position + 1], record[position + 2]
                position += 3
                while position < len(record) and record[position] == "+" and record[position + 1] in ("SHAPE", "MASK", "STYLE"):
                    position += 3
                corners, position = points(record, position)
                if layer not in supply_layers or not width.isdigit() or int(width) == 0:
                    continue
                half = int(width) // 2
                for (x0, y0), (x1, y1) in zip(corners, corners[1:]):
                    if y0 == y1:
                        stripes[net].add((layer, (min(x0, x1), y0 - half, max(x0, x1), y0 + half)))
                    elif x0 == x1:
                        stripes[net].add((layer, (x0 - half, min(y0, y1), x0 + half, max(y0, y1))))
                    else:
                        raise CheckError(f"{path}: a diagonal {layer} wire of {net}")
            elif record[position] == "RECT":
                layer = record[position + 1]
                corners, position = points(record, position + 2)
                if layer in supply_layers:
                    (x0, y0), (x1, y1) = corners
                    stripes[net].add((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            else:
                position += 1
    return pins, stripes, die


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_layout(args, report):
    failures = []
    lef_pins, obstructions, size = read_lef(os.path.join(args.views, f"{args.level}.lef"))
    def_pins, stripes, die = read_def(args.def_file, set(args.supply_layers))
    if (die[0], die[1]) != (0, 0) or size != (die[2], die[3]):
        failures.append(f"LEF size {size} against the DEF's die {die}")
    for net in args.supply_nets:
        if net not in def_pins:
            raise CheckError(f"the DEF has no supply pin {net}")
        def_pins[net] = def_pins[net] | stripes.get(net, set())
        if not {layer for layer, _ in def_pins[net]} >= set(args.supply_layers):
            raise CheckError(f"the DEF's {net} has no shapes on some of {' '.join(args.supply_layers)}")
    for name in sorted(set(lef_pins) | set(def_pins)):
        if name not in lef_pins:
            failures.append(f"pin {name} of the DEF is missing from the LEF")
        elif name not in def_pins:
            failures.append(f"pin {name} of the LEF is not in the DEF")
        elif lef_pins[name] != def_pins[name]:
            extra = sorted(lef_pins[name] - def_pins[name])
            missing = sorted(def_pins[name] - lef_pins[name])
            detail = f"LEF has {extra[0]}" if extra else f"DEF has {missing[0]}"
            failures.append(f"pin {name}: {len(extra)} LEF shapes and {len(missing)} DEF shapes unmatched, "
                            f"such as: {detail} (nm)")
    layers = set(obstructions)
    if layers != set(args.closed_layers):
        failures.append(f"obstructions on {' '.join(sorted(layers))}, wanted on {' '.join(args.closed_layers)}")
    covered = 0
    for name, shapes in lef_pins.items():
        for layer, box in shapes:
            for obstruction in obstructions.get(layer, []):
                if overlaps(box, obstruction):
                    covered += 1
                    if covered <= 5:
                        failures.append(f"pin {name} lies under an obstruction on {layer}")
    report["layout"] = {"pins": len(lef_pins), "shapes": sum(len(s) for s in lef_pins.values()),
                        "obstructions": {layer: len(boxes) for layer, boxes in obstructions.items()},
                        "failures": len(failures)}
    print(f"LEF: {len(lef_pins)} pins with {report['layout']['shapes']} shapes against the final DEF, "
          f"{sum(len(b) for b in obstructions.values())} obstructions on {' '.join(sorted(layers))}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--views", required=True, help="folder of LEVEL.lef and LEVEL_CORNER.lib")
    parser.add_argument("--level", default="lanecodec")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--timing", required=True, help="folder of timing_CORNER.tsv from handoff_timing.tcl")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--partition-liberty", required=True, help="the partition's view, with {corner}")
    parser.add_argument("--sram-liberty", nargs="+", default=[], help="SRAM views, the same at every corner")
    parser.add_argument("--macro-mode", default="func", help="mode of the partition's view that the top times")
    parser.add_argument("--closed-layers", nargs="+", required=True)
    parser.add_argument("--supply-layers", nargs="+", required=True)
    parser.add_argument("--supply-nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--tolerance-share", type=float, default=0.02)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    report = {}
    try:
        failures = check_timing(args, report) + check_layout(args, report)
    except (CheckError, OSError, SyntaxError, KeyError, IndexError, ValueError) as error:
        print(f"check_handoff: cannot check: {error}")
        return 1
    report["failures"] = failures
    with open(args.json, "w") as file:
        json.dump(report, file, indent=1)
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"... and {len(failures) - 40} more")
    compared = len(report["timing"])
    print(f"check_handoff: {'FAIL' if failures else 'PASS'}, {compared} timing figures at "
          f"{' '.join(args.corners)} and {report['layout']['pins']} pins compared, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
