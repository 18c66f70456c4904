#!/usr/bin/env python3
"""Traces the scan chains of the placed top and partition netlists.

A top chain leaves the top's flops through a lockup latch into a partition's
scan_in[k] and comes back from its scan_out[k]. Every SDFH flop inverts,
because it has only QN.
"""

import argparse
import re
import sys
from collections import defaultdict

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
NET = re.compile(rf"({IDENTIFIER})\s*(\[\s*\d+\s*\])?")

# cells a chain may pass: name pattern, input pin, output pin, inverts, is a flop
PASSES = [
    (r"SDFH\w+", "SI", "QN", True, True),
    (r"(DLL|DHL)\w+", "D", "Q", False, False),
    (r"(BUF|HB)\w+", "A", "Y", False, False),
    (r"INV\w+", "A", "Y", True, False),
]


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def net_bits(expression):
    """Net names of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit for part in expression[1:-1].split(",") for bit in net_bits(part)]
    if re.fullmatch(r"\d*'[bhd][0-9a-fA-FxzXZ_]+", expression) or not expression:
        return [None]
    match = NET.fullmatch(expression)
    if not match:
        raise ValueError(f"can't read the connection {expression!r}")
    return [plain(match.group(1)) + (re.sub(r"\s", "", match.group(2)) if match.group(2) else "")]


class Netlist:
    def __init__(self, path, module):
        with open(path) as source:
            text = re.sub(r"//[^\n]*", "", source.read())
        body = re.search(rf"\bmodule\s+{re.escape(module)}\b(.*?)\bendmodule\b", text, re.S)
        if not body:
            raise ValueError(f"no module {module} in {path}")
        self.cells = {}
        self.sinks = defaultdict(list)
        for statement in body.group(1).split(";"):
            statement = statement.strip()
            if not statement or re.match(r"(input|output|inout|wire|reg|assign)\b", statement):
                if statement.startswith("assign"):
                    raise ValueError(f"{path}: assign statements are not traced: {statement[:60]}")
                continue
            match = INSTANCE.match(statement)
            if not match or match.group(1) == "module":
                continue
            cell, name = match.group(1), plain(match.group(2))
            pins = {}
            for pin, expression in CONNECTION.findall(match.group(3)):
                bits = net_bits(expression)
                for index, net in enumerate(bits):
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    pins[key] = net
                    if net is not None:
                        self.sinks[net].append((name, key))
            self.cells[name] = (cell, pins)

    def scan_flops(self):
        """Every scan flop but the unused spares, whose scan input is still on
        their cluster's tie; a spare that a change has put to use counts."""
        return {name for name, (cell, pins) in self.cells.items() if re.fullmatch(PASSES[0][0], cell)
                and not (name.startswith("spare_") and (pins.get("SI") or "").startswith("spare_"))}

    def trace(self, start, ends, box=None):
        """Follows a chain from net start until a net in ends, or a pin of an
        instance of box; returns the flops in order, the inversions and the
        place where the trace stopped."""
        flops = []
        inversions = 0
        net = start
        seen = set()
        while net not in ends:
            if net in seen:
                raise ValueError(f"the chain loops at net {net}")
            seen.add(net)
            steps = []
            for name, pin in self.sinks.get(net, []):
                cell = self.cells[name][0]
                if box and cell == box:
                    if pin.startswith("scan_in["):
                        steps.append(("box", name, pin))
                    continue
                for pattern, entry, exit_pin, inverts, flop in PASSES:
                    if re.fullmatch(pattern, cell) and pin == entry:
                        steps.append((cell, name, pin))
            chain_steps = [step for step in steps if not re.fullmatch(r"(BUF|HB|INV)\w+", step[0])]
            if not chain_steps:
                chain_steps = [step for step in steps if self.leads_on(step[1], ends, box)]
            if len(chain_steps) != 1:
                raise ValueError(f"net {net} leads to {len(chain_steps)} chain elements")
            cell, name, pin = chain_steps[0]
            if cell == "box":
                return flops, inversions, (name, pin)
            for pattern, entry, exit_pin, inverts, flop in PASSES:
                if re.fullmatch(pattern, cell):
                    inversions += inverts
                    if flop:
                        flops.append(name)
                    net = self.cells[name][1].get(exit_pin)
                    break
            if net is None:
                raise ValueError(f"{name} drives nothing")
        return flops, inversions, net

    def leads_on(self, name, ends, box):
        """Whether a buffer or inverter reaches a chain element."""
        waiting = [name]
        seen = set()
        while waiting:
            net = self.cells[waiting.pop()][1].get("Y")
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in ends:
                return True
            for sink, pin in self.sinks.get(net, []):
                cell = self.cells[sink][0]
                if box and cell == box:
                    if pin.startswith("scan_in["):
                        return True
                elif re.fullmatch(PASSES[0][0], cell) and pin == "SI":
                    return True
                elif re.fullmatch(r"(DLL|DHL)\w+", cell) and pin == "D":
                    return True
                elif re.fullmatch(r"(BUF|HB|INV)\w+", cell) and pin == "A":
                    waiting.append(sink)
        return False


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="placed top netlist")
    parser.add_argument("--partition", required=True, help="placed partition netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--chains-each", type=int, default=4)
    parser.add_argument("--plusargs", required=True, help="file of expectations for the testbench")
    args = parser.parse_args()

    top = Netlist(args.top, "lanecodec")
    partition = Netlist(args.partition, "lanecodec_chan")
    out_ports = {f"scan_out[{i}]" for i in range(args.chains)}
    part_out = {f"scan_out[{k}]" for k in range(args.chains_each)}

    # the partition's own chains, once
    inner = {}
    part_flops = []
    for k in range(args.chains_each):
        try:
            flops, inversions, end = partition.trace(f"scan_in[{k}]", part_out)
        except ValueError as problem:
            sys.exit(f"partition chain {k}: {problem}")
        if end != f"scan_out[{k}]":
            sys.exit(f"partition chain {k} ends at {end}")
        inner[k] = (len(flops), inversions)
        part_flops += flops
    missing = partition.scan_flops() - set(part_flops)
    if missing or len(part_flops) != len(set(part_flops)):
        sys.exit(f"partition: {len(missing)} scan flops on no chain, "
                 f"{len(part_flops) - len(set(part_flops))} on two")

    failed = 0
    top_flops = []
    plusargs = []
    for i in range(args.chains):
        try:
            flops, inversions, end = top.trace(f"scan_in[{i}]", out_ports, box="lanecodec_chan")
            if not isinstance(end, tuple):
                raise ValueError(f"reaches {end} without passing a partition")
            instance, pin = end
            k = int(re.fullmatch(r"scan_in\[(\d+)\]", pin).group(1))
            exit_net = top.cells[instance][1].get(f"scan_out[{k}]")
            tail, tail_inversions, last = top.trace(exit_net, out_ports)
            if last != f"scan_out[{i}]":
                raise ValueError(f"comes out at {last}")
        except ValueError as problem:
            print(f"chain {i}: {problem}")
            failed += 1
            continue
        top_flops += flops + tail
        length = len(flops) + inner[k][0] + len(tail)
        invert = (inversions + inner[k][1] + tail_inversions) % 2
        print(f"chain {i}: {len(flops)} top flops, {instance} chain {k} of {inner[k][0]}, "
              f"{len(tail)} after it, {length} in all, {'inverting' if invert else 'not inverting'}")
        plusargs += [f"+length{i}={length}", f"+invert{i}={invert}"]

    missing = top.scan_flops() - set(top_flops)
    if not failed and (missing or len(top_flops) != len(set(top_flops))):
        print(f"top: {len(missing)} scan flops on no chain, {len(top_flops) - len(set(top_flops))} on two")
        failed += 1
    if failed:
        sys.exit(f"{failed} chains can't be traced")
    with open(args.plusargs, "w") as out:
        out.write("\n".join(plusargs) + "\n")


if __name__ == "__main__":
    main()
