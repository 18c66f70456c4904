#!/usr/bin/env python3
"""Every instance of a level's stage DEFs in one kind, by name and master, with area and power."""

import argparse
import re
import sys

from cell_counts import DECLARATIONS, INSTANCE
from cells_layout import read_def, read_lefs
from flat_tables import Missing, table, write_json

KINDS = [
    ("logic", "logic, as synthesized"),
    ("logic_drive", "logic, other drive strength"),
    ("logic_threshold", "logic, other threshold only"),
    ("scan_flop", "scan flops (SDFH)"),
    ("lockup", "scan lockup latches"),
    ("scan_output", "scan output buffers"),
    ("port_buffer", "port buffers"),
    ("repair_rebuffer", "repair: rebuffer"),
    ("repair_split", "repair: split"),
    ("repair_load_slew", "repair: load_slew"),
    ("repair_max_length", "repair: max_length"),
    ("repair_max_cap", "repair: max_cap"),
    ("repair_wire", "repair: wire"),
    ("repair_hold_drive", "repair: hold cell drive"),
    ("repair_remap", "repair: rebuilt logic (remap)"),
    ("repair_clone", "repair: cloned gates"),
    ("hold_rx_cap", "hold: PHY inputs into rx_cap"),
    ("hold_sram", "hold: SRAM inputs"),
    ("hold_scan", "hold: scan"),
    ("hold_partition", "hold: partition inputs"),
    ("hold_other", "hold: other endpoints"),
    ("clock_tree", "clock tree: tree buffers"),
    ("clock_load", "clock tree: dummy loads"),
    ("clock_early", "clock tree: early branch"),
    ("clock_late", "clock tree: late branch"),
    ("clock_leaf", "clock tree: RVT leaf buffers"),
    ("clock_capture", "clock tree: port capture buffers"),
    ("clock_root", "clock tree: root way"),
    ("spare", "spares"),
    ("tap", "taps and row ends"),
    ("fill", "fill"),
    ("decap", "decap"),
    ("partition", "partitions"),
    ("sram", "SRAMs"),
]
LABELS = dict(KINDS)
PLACED_AS_CELLS = {kind for kind, _ in KINDS} - {"tap", "fill", "decap", "partition", "sram"}

# names that the flow's steps give, tried in this order
NAMED = [
    (r"spare_\d+_\w+", "spare"),
    (r"scan_lockup_\d+_\d+", "lockup"),
    (r"scan_out_buffer_\d+", "scan_output"),
    (r"(input|output)\d+", "port_buffer"),
    (r"\w+_port_buffer\d*", "port_buffer"),
    (r"hold\d+_drive", "repair_hold_drive"),
    (r"hold\d+", "hold"),
    (r"hold\d+_moved_\d+", "hold"),
    (r"hold_port_\S+", "hold"),
    (r"rebuffer\d+", "repair_rebuffer"),
    (r"split\d+", "repair_split"),
    (r"load_slew\d+", "repair_load_slew"),
    (r"max_length\d+", "repair_max_length"),
    (r"max_cap\d+", "repair_max_cap"),
    (r"wire\d+", "repair_wire"),
    (r"remap\d+", "repair_remap"),
    (r"clone\d+", "repair_clone"),
    (r"clkbuf_\S+", "clock_tree"),
    (r"clkload\d+", "clock_load"),
    (r"\S+_early_\d+", "clock_early"),
    (r"\S+_late_\d+", "clock_late"),
    (r"\S+_late_buffer", "clock_leaf"),
    (r"\S+_capture_buffer\d*", "clock_capture"),
    (r"\S+_root_\d+", "clock_root"),
]
NAMED = [(re.compile(pattern + "$"), kind) for pattern, kind in NAMED]
TAP_NAME = re.compile(r"(TAP_TAPCELL_ROW_|PHY_EDGE_ROW_)\S+$")
MASTER = re.compile(r"^(\w+?)x(\w+)_ASAP7_75t_(R|L|SL)$")
# cells of one function under two names in the kit
SAME_FUNCTION = {"CKINVDC": "INV"}
HOLD_GROUPS = ["hold_rx_cap", "hold_sram", "hold_scan", "hold_partition", "hold_other"]


def synthesized(path):
    """{instance: master} of a flat netlist, names as the DEF gives them."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError:
        raise Missing(f"netlist {path} is missing")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if len(re.findall(r"\bmodule\s", text)) != 1:
        raise Missing(f"{path} is not one flat module")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    cells = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.split()[0] in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Missing(f"{path}: unparsed statement '{statement[:80]}'")
        cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        raise Missing(f"{path} has no cells")
    return cells


def read_connections(path):
    """{net: [(instance, pin)]}, ports as ("PIN", name), from a DEF's NETS."""
    nets = {}
    name = None
    wired = False
    with open(path) as handle:
        section = None
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("NETS "):
                    section = "NETS"
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                nets[name] = []
                wired = False
                text = text[2 + len(text.split()[1]):]
            if name is None or wired:
                if text.endswith(";"):
                    name = None
                continue
            part, plus, _ = text.partition("+")
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part):
                nets[name].append((instance.replace("\\", ""), pin.replace("\\", "")))
            if plus:
                wired = True
            if text.endswith(";"):
                name = None
    if not nets:
        raise Missing(f"{path} has no NETS section")
    return nets


def endpoint_group(instance, pin, masters_of, partition):
    if instance == "PIN":
        return "hold_scan" if pin.startswith("scan_") else "hold_other"
    master = masters_of[instance]
    if master == partition:
        return "hold_scan" if pin.startswith("scan_") else "hold_partition"
    if master.startswith("fakeram"):
        return "hold_sram"
    if pin in ("SI", "SE") or instance.startswith("scan_lockup_"):
        return "hold_scan"
    if re.match(r"u_rx_cap\d+\.", instance):
        return "hold_rx_cap"
    return "hold_other"


def hold_groups(path, holds, masters_of, partition):
    """Group of each hold cell, by the endpoints behind it through buffers and other hold cells."""
    nets = read_connections(path)
    pins = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance != "PIN":
                pins.setdefault(instance, {})[pin] = net
    groups, mixed = {}, 0
    for name in holds:
        found = set()
        todo, seen = [name], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            output = pins.get(current, {}).get("Y")
            if output is None:
                raise Missing(f"{path}: {current} has no output net on Y")
            for instance, pin in nets[output]:
                if instance == current:
                    continue
                if instance != "PIN" and re.match(r"(BUF|HB)", masters_of[instance]) and pin == "A":
                    todo.append(instance)
                else:
                    found.add(endpoint_group(instance, pin, masters_of, partition))
        if not found:
            raise Missing(f"{path}: hold cell {name} drives no endpoint")
        if len(found) > 1:
            mixed += 1
        groups[name] = next(group for group in HOLD_GROUPS if group in found)
    return groups, mixed


def function(match):
    return SAME_FUNCTION.get(match.group(1), match.group(1))


def classify(name, master, lef, netlist, partition):
    kind = lef["class"]
    if kind.startswith("BLOCK"):
        return "partition" if master == partition else "sram"
    if kind.startswith("CORE SPACER"):
        return "decap" if master.startswith("DECAP") else "fill"
    if kind.startswith(("CORE WELLTAP", "ENDCAP")) or master.startswith("TAPCELL"):
        if not TAP_NAME.match(name):
            raise Missing(f"{name} is a {master} with a name that no tap step gives")
        return "tap"
    if master.startswith("DECAP"):
        return "decap"
    if name.startswith("spare_"):
        return "spare"
    if name in netlist:
        if master.startswith("SDF"):
            return "scan_flop"
        before = netlist[name]
        if master == before:
            return "logic"
        now, then = MASTER.match(master), MASTER.match(before)
        if not now or not then or function(now) != function(then):
            raise Missing(f"{name} was a {before} and is now a {master}, another function")
        return "logic_threshold" if now.group(2) == then.group(2) else "logic_drive"
    for pattern, kind in NAMED:
        if pattern.match(name):
            return kind
    raise Missing(f"{name} ({master}) fits no kind")


def stage_kinds(path, masters, netlist, partition):
    design = read_def(path)
    kinds, masters_of = {}, {}
    for name, component in design["components"].items():
        master = component["master"]
        if master not in masters:
            raise Missing(f"{path}: {master} of {name} is in no LEF")
        masters_of[name] = master
        try:
            kinds[name] = classify(name, master, masters[master], netlist, partition)
        except Missing as problem:
            raise Missing(f"{path}: {problem}") from None
    holds = [name for name, kind in kinds.items() if kind == "hold"]
    mixed = 0
    if holds:
        groups, mixed = hold_groups(path, holds, masters_of, partition)
        kinds.update(groups)

    counts = {kind: 0 for kind, _ in KINDS}
    areas = {kind: 0.0 for kind, _ in KINDS}
    for name, kind in kinds.items():
        lef = masters[masters_of[name]]
        counts[kind] += 1
        areas[kind] += lef["width"] * lef["height"]
    scan_changed = sum(1 for name, kind in kinds.items() if kind == "scan_flop" and
                       masters_of[name] != re.sub(r"^DFFHQNx", "SDFHx", netlist[name]))
    removed = sum(1 for name, master in netlist.items()
                  if name not in kinds and not masters.get(master, {}).get("class", "").startswith("BLOCK"))
    return {"def": path, "kinds": kinds, "counts": counts, "areas": areas, "hold_mixed": mixed,
            "scan_resized": scan_changed, "synthesized_removed": removed}


def power_by_kind(path, kinds):
    """mW of each kind from a table of instance power in W (instance, cell, ..., total last)."""
    try:
        handle = open(path)
    except OSError:
        raise Missing(f"power table {path} is missing")
    power = {kind: 0.0 for kind, _ in KINDS}
    seen = 0
    with handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"] or lines[0].split("\t")[-1] != "total_w":
        raise Missing(f"{path} has no instance, cell ... total_w heading")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(lines[0].split("\t")):
            raise Missing(f"{path}: unparsed line {line[:80]!r}")
        if fields[0] not in kinds:
            raise Missing(f"{path}: {fields[0]} is not in the last stage")
        try:
            power[kinds[fields[0]]] += float(fields[-1]) * 1000
        except ValueError:
            raise Missing(f"{path}: unparsed power in {line[:80]!r}") from None
        seen += 1
    if seen != len(kinds):
        raise Missing(f"{path} gives {seen} instances, the last stage has {len(kinds)}")
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", nargs="+", required=True, help="NAME=DEF, in flow order")
    parser.add_argument("--netlist", required=True, help="the level's synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition", required=True, help="the partition's master")
    parser.add_argument("--power", help="instance power of the last stage, a table in W")
    parser.add_argument("--title", default="")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    figures = {"netlist": args.netlist, "stages": {}, "faults": []}
    try:
        masters, _ = read_lefs(args.lef)
        netlist = synthesized(args.netlist)
        figures["synthesized"] = sum(1 for master in netlist.values()
                                     if not masters.get(master, {}).get("class", "").startswith("BLOCK"))
        for item in args.stage:
            stage, _, path = item.partition("=")
            if not path:
                raise Missing(f"stage {item!r} is not NAME=DEF")
            figures["stages"][stage] = stage_kinds(path, masters, netlist, args.partition)
        if args.power:
            figures["power_mw"] = power_by_kind(args.power, figures["stages"][stage].pop("kinds"))
    except Missing as problem:
        figures["faults"].append(str(problem))

    for found in figures["stages"].values():
        found.pop("kinds", None)
    if not figures["faults"]:
        stages = list(figures["stages"].values())
        names = list(figures["stages"])
        for heading, key, form in (("cells", "counts", "{:,}"), ("cell area, um2", "areas", "{:,.1f}")):
            rows = [[label] + [form.format(stage[key][kind]) for stage in stages] for kind, label in KINDS]
            rows.append(["placed cells (no taps, fill, decap, blocks)"] +
                        [form.format(sum(stage[key][kind] for kind in PLACED_AS_CELLS)) for stage in stages])
            rows.append(["all instances"] + [form.format(sum(stage[key].values())) for stage in stages])
            print(f"{args.title}{' ' if args.title else ''}{heading} by kind\n")
            print(table(["kind"] + names, rows))
            print()
        if "power_mw" in figures:
            power = figures["power_mw"]
            rows = [[label, f"{power[kind]:.3f}"] for kind, label in KINDS]
            rows.append(["all instances", f"{sum(power.values()):.3f}"])
            print(f"{args.title}{' ' if args.title else ''}power of {names[-1]} by kind, mW ({args.power})\n")
            print(table(["kind", "mW"], rows))
            print()
        print(f"Synthesized netlist: {figures['synthesized']:,} cells besides the blocks ({args.netlist}).")
        for stage, found in figures["stages"].items():
            print(f"{stage}: {found['synthesized_removed']:,} synthesized cells gone, "
                  f"{found['scan_resized']:,} scan flops resized, "
                  f"{found['hold_mixed']:,} hold cells ahead of endpoints of more than one group")

    write_json(args.json, figures)
    if figures["faults"]:
        print("CELL KINDS FAILED")
        for fault in figures["faults"]:
            print(f"  {fault}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
