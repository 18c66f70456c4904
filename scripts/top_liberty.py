#!/usr/bin/env python3
"""Puts a header on the top's timing model of one corner and marks, in each
pin group, the figures that rest on a partition's abstract or on an SRAM's
typical-only view."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict


def read_basis(path):
    """Macros behind each port's figures, by port."""
    basis = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if len(fields) > 2:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            basis[fields[0]] = fields[1].split(",") if len(fields) == 2 else []
    return basis


def read_bounds(path):
    """The bound of each input that the top times by a delay alone, in ps."""
    bounds = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            bounds[fields[0]] = float(fields[1])
    return bounds


def group_end(text, start):
    """Index just past the group whose opening brace is the first at or
    after start."""
    depth = 0
    position = text.index("{", start)
    while True:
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
                return position + 1
        position += 1


def drop_checks(text, pins):
    """The text without the setup and hold groups of these pins, and how
    many groups went."""
    cuts = []
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text, re.M):
        if match.group(1) not in pins:
            continue
        end = group_end(text, match.start())
        for timing in re.finditer(r"^[ \t]*timing\s*\(\s*\)\s*\{", text[match.start():end], re.M):
            start = match.start() + timing.start()
            stop = group_end(text, start)
            kind = re.search(r"timing_type\s*:\s*(\w+)", text[start:stop])
            if not kind or kind.group(1) not in ("setup_rising", "hold_rising"):
                raise ValueError(f"pin {match.group(1)} has a timing group other than setup or hold")
            cuts.append((start, stop + (text[stop] == "\n")))
    for start, stop in sorted(cuts, reverse=True):
        text = text[:start] + text[stop:]
    return text, len(cuts)


def attribute(text, name):
    match = re.search(rf"^\s*{name}\s*:\s*([^;]+);", text, re.M)
    if not match:
        raise ValueError(f"the model has no {name}")
    return match.group(1).strip()


def ranges(ports):
    """Ports with their bus members folded, such as phy_tx0_sym[335:0]."""
    buses = defaultdict(list)
    plain = []
    for port in ports:
        match = re.match(r"^(.*)\[(\d+)\]$", port)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            plain.append(port)
    names = plain + [f"{bus}[{max(bits)}:{min(bits)}]" if len(bits) > 1 else f"{bus}[{bits[0]}]"
                     for bus, bits in buses.items()]
    return sorted(names, key=lambda name: re.sub(r"\d+", lambda m: f"{int(m.group(0)):05d}", name))


def wrap(words, width=72, indent="   "):
    lines, line = [], indent
    for word in words:
        if len(line) + len(word) + 1 > width and line.strip():
            lines.append(line.rstrip())
            line = indent
        line += word + " "
    if line.strip():
        lines.append(line.rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--basis", required=True, help="'PORT MACRO,MACRO' a line, from the session that wrote the model")
    parser.add_argument("--bounds", required=True, help="'PORT PS' a line: inputs that the top bounds by a delay alone")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--abstract", nargs="+", default=[], help="macros that are hardened partitions")
    parser.add_argument("--typical-only", nargs="+", default=[], help="macros with a typical view only (patterns)")
    parser.add_argument("--typical", action="store_true", help="this corner is the typical one")
    args = parser.parse_args()

    text = open(args.input).read()
    basis = read_basis(args.basis)
    bounds = read_bounds(args.bounds)
    missing = sorted(set(bounds) - set(basis))
    if missing:
        sys.exit(f"top_liberty: {missing[0]} of the bounds is no port")
    text, dropped = drop_checks(text, set(bounds))
    for port in bounds:
        basis[port] = []
    voltage = float(attribute(text, "nom_voltage"))
    temperature = float(attribute(text, "nom_temperature"))

    reasons = {}
    for port, masters in basis.items():
        abstracts, typicals = [], []
        for master in masters:
            if master in args.abstract:
                abstracts.append(master)
            elif any(fnmatch.fnmatch(master, pattern) for pattern in args.typical_only):
                if not args.typical:
                    typicals.append(master)
            else:
                raise ValueError(f"{args.basis}: {port} rests on {master}, which is neither a partition nor an SRAM")
        why = [f"the {master} abstract" for master in abstracts]
        if typicals:
            why.append(f"the typical view{'s' if len(typicals) > 1 else ''} of {' and '.join(typicals)}")
        if why:
            reasons[port] = " and ".join(why)

    marked = 0
    seen = set()

    def mark(match):
        nonlocal marked
        name = match.group(2)
        seen.add(name)
        if name not in reasons:
            return match.group(0)
        marked += 1
        return f"{match.group(0)}\n{match.group(1)}  /* estimate: rests on {reasons[name]} */"

    body = re.sub(r'^(\s*)pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', mark, text, flags=re.M)
    missing = sorted(set(basis) - seen - {"VDD", "VSS"})
    if missing:
        sys.exit(f"top_liberty: the model has no pin {missing[0]} ({len(missing)} ports of the basis missing)")

    kinds = defaultdict(int)
    for kind in re.findall(r"timing_type\s*:\s*(\w+)\s*;", text):
        kinds[kind] += 1
    by_reason = defaultdict(list)
    for port, why in reasons.items():
        by_reason[why].append(port)

    estimates = ("Estimates: the figures of these pins rest on a partition's abstract view"
                 + ("." if args.typical else " or on an SRAM's typical view, which stands in at this corner.")
                 + " Their pin groups are marked too.")
    paragraphs = [
        "test_mode and scan_en at 0, clocks propagated through the routed trees, the top's own extraction, "
        "and neither the chip's drivers nor clock uncertainty, which the chip's constraints add. The derates "
        "of the top's constraints are inside the setup and hold arcs, which the chip takes as they stand; "
        "the delay and insertion arcs are plain, for the chip to derate.",
        f"Arcs: {kinds['setup_rising']} setup and {kinds['hold_rising']} hold checks on inputs against dfi_clk "
        "or the channel's rx_clk, clock to output from dfi_clk (the group with sdf_cond holds the early times, "
        "the other the late ones), and the insertion of each clock (min and max clock tree path).",
        "Shift is not modelled: scan_clk, test_mode and scan_en have no arcs, and scan_out keeps the "
        "arcs of the functional mode, in which it is idle.",
        f"No arcs: {' '.join(ranges(bounds))}. The top bounds each of these at "
        f"{' or '.join(f'{value:g}' for value in sorted(set(bounds.values())))} ps from the port to its first "
        "flop without the clock trees, which a check against a clock pin can't express, so the chip's "
        "constraints must give the bound (set_max_delay -ignore_clock_latency).",
        estimates,
    ]
    header = [f"/* lanecodec at {args.corner.upper()} ({voltage:g} V, {temperature:g} C), functional mode only:"]
    for number, paragraph in enumerate(paragraphs):
        header += ([""] if number else []) + wrap(paragraph.split())
    for reason in sorted(by_reason):
        header += [""] + wrap(f"{reason[0].upper()}{reason[1:]}:".split()) + wrap(ranges(by_reason[reason]), indent="     ")
    header.append("*/")

    lines = body.split("\n", 1)
    with open(args.output, "w") as file:
        file.write(lines[0] + "\n" + "\n".join(header) + "\n" + lines[1])
    print(f"{args.output}: {marked} pins marked as estimates, {dropped} checks of {len(bounds)} bounded inputs left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
