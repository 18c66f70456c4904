#!/usr/bin/env python3
"""Cells of each level as synthesized and as routed, and of the whole block, from a build."""

import argparse
import re
import sys

from cells_layout import read_def, read_lefs
from flat_tables import Missing, table, write_json

DECLARATIONS = ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1")
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
PHYSICAL = {"CORE SPACER": "fill", "CORE WELLTAP": "tap", "ENDCAP": "tap", "CORE ANTENNACELL": "antenna"}


def pairs(values):
    found = {}
    for value in values:
        key, _, rest = value.partition("=")
        found[key] = rest
    return found


def synthesized(path, masters):
    """Kit cells and hard blocks of a flat netlist of one module."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError:
        raise Missing(f"netlist {path} is missing")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;]", text)
    if len(modules) != 1:
        raise Missing(f"{path} holds {len(modules)} modules, not one flat module")
    body = text[text.index(";", text.index("module")) + 1:]
    if "endmodule" not in body:
        raise Missing(f"{path} has no endmodule")
    body = body[:body.rindex("endmodule")]

    cells = blocks = 0
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.split()[0] in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Missing(f"{path}: unparsed statement '{statement[:80]}'")
        master = masters.get(match.group(1))
        if master is None:
            raise Missing(f"{path}: {match.group(1)} of {match.group(2)} is in no LEF")
        if master["class"].startswith("BLOCK"):
            blocks += 1
        else:
            cells += 1
    if cells == 0:
        raise Missing(f"{path} has no cells")
    return {"netlist": path, "cells": cells, "blocks": blocks}


def routed(path, masters, partition):
    """Logic cells of a routed DEF, with fill, taps, decaps and blocks apart."""
    design = read_def(path)
    found = {"def": path, "logic": 0, "fill": 0, "decap": 0, "tap": 0, "antenna": 0, "srams": 0, "partitions": 0}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise Missing(f"{path}: {component['master']} of {name} is in no LEF")
        if master["class"].startswith("BLOCK"):
            found["partitions" if component["master"] == partition else "srams"] += 1
            continue
        kind = next((kind for prefix, kind in PHYSICAL.items() if master["class"].startswith(prefix)), "logic")
        if kind == "fill" and component["master"].startswith("DECAP"):
            kind = "decap"
        found[kind] += 1
    if found["logic"] == 0:
        raise Missing(f"{path} has no logic cells")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--partition", required=True, help="the partition's level and master")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", nargs="+", default=[], help="LEVEL=CELLS, the requirements' estimate")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    plan = {level: int(cells) for level, cells in pairs(args.plan).items()}
    figures = {"build": args.build, "levels": {}, "faults": []}
    try:
        masters, _ = read_lefs(args.lef)
        for level in (args.partition, args.top):
            figures["levels"][level] = {
                "synthesized": synthesized(f"{args.build}/{level}/synth.v", masters),
                "routed": routed(f"{args.build}/{level}/final.def", masters, args.partition),
            }
    except Missing as problem:
        figures["faults"].append(str(problem))

    if not figures["faults"]:
        chan, top = figures["levels"][args.partition], figures["levels"][args.top]
        copies = top["routed"]["partitions"]
        if copies == 0 or copies != top["synthesized"]["blocks"] - top["routed"]["srams"]:
            figures["faults"].append(f"the top places {copies} partitions, its netlist holds "
                                     f"{top['synthesized']['blocks'] - top['routed']['srams']}")
        figures["partition_copies"] = copies
        figures["whole"] = {
            "synthesized": copies * chan["synthesized"]["cells"] + top["synthesized"]["cells"],
            "routed": copies * chan["routed"]["logic"] + top["routed"]["logic"],
        }
        if plan:
            figures["whole"]["plan"] = copies * plan.get(args.partition, 0) + plan.get(args.top, 0)

        rows = []
        for level, found in figures["levels"].items():
            rows.append([level, f"{plan[level]:,}" if level in plan else "", f"{found['synthesized']['cells']:,}",
                         f"{found['routed']['logic']:,}", f"{found['routed']['fill']:,}", f"{found['routed']['tap']:,}",
                         f"{found['routed']['decap']:,}", found["routed"]["srams"] + found["routed"]["partitions"]])
        whole = figures["whole"]
        rows.append([f"whole block ({copies} partitions and the top)", f"{whole['plan']:,}" if plan else "",
                     f"{whole['synthesized']:,}", f"{whole['routed']:,}", "", "", "", ""])
        print(f"Cell counts of {args.build}\n")
        print(table(["level", "plan", "synthesized", "routed logic", "fill", "tap", "decap", "blocks"], rows))
        print("\nSynthesized cells are the kit cells of synth.v, routed logic cells those of final.def without "
              "fill, decap, tap and end cap cells. Hard blocks (SRAMs and partitions) are counted apart, and the "
              "whole block is the partition's cells times its copies plus the top's own.")

    write_json(args.json, figures)
    if figures["faults"]:
        print("CELL COUNTS FAILED")
        for fault in figures["faults"]:
            print(f"  {fault}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
