#!/usr/bin/env python3
"""Builds the top's LEF abstract for the chip from the pins that the layout
tool wrote. The supply pins become the M8 and M9 mesh, each closed layer is
one obstruction less a clearance around every pin on it, and no other layer
keeps an obstruction."""

import argparse
import re
import sys
from collections import defaultdict

SCALE = 1000


def nm(value):
    return int(round(float(value) * SCALE))


def um(value):
    return f"{value / SCALE:g}"


def parse(lines):
    """Line spans of the pin sections and of the obstructions, each pin's
    shapes, and the macro's size."""
    pins = {}
    order = []
    size = None
    obs = None
    pin = None
    layer = None
    for index, line in enumerate(lines):
        if match := re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line):
            size = (nm(match.group(1)), nm(match.group(2)))
        elif match := re.match(r"^\s*PIN\s+(\S+)", line):
            pin = match.group(1)
            pins[pin] = {"start": index, "shapes": []}
            order.append(pin)
        elif pin and re.match(rf"^\s*END\s+{re.escape(pin)}\s*$", line):
            pins[pin]["end"] = index
            pin = None
        elif re.match(r"^\s*OBS\b", line):
            obs = [index, None]
        elif obs and obs[1] is None and re.match(r"^\s*END\s*$", line):
            obs[1] = index
        elif match := re.match(r"^\s*LAYER\s+(\S+)\s*;", line):
            layer = match.group(1)
        elif pin and (match := re.match(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)):
            pins[pin]["shapes"].append((layer, tuple(nm(v) for v in match.groups())))
    if size is None:
        raise ValueError("no SIZE in the abstract")
    if obs is None or obs[1] is None:
        raise ValueError("the abstract has no OBS section")
    for name in order:
        if "end" not in pins[name] or not pins[name]["shapes"]:
            raise ValueError(f"pin {name} has no shapes")
    return pins, order, obs, size


def read_boxes(path, fields):
    """Lines of names then four coordinates in um."""
    boxes = []
    with open(path) as file:
        for line in file:
            if not line.strip():
                continue
            parts = line.split()
            if len(parts) != fields + 4:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            boxes.append((*parts[:fields], tuple(nm(v) for v in parts[fields:])))
    return boxes


def complement(area, holes):
    """The area less the holes, as rectangles, by vertical slabs that are
    joined across where their spans agree."""
    x0, y0, x1, y1 = area
    holes = [(max(x0, a), max(y0, b), min(x1, c), min(y1, d)) for a, b, c, d in holes]
    holes = [h for h in holes if h[0] < h[2] and h[1] < h[3]]
    edges = sorted({x0, x1, *(h[0] for h in holes), *(h[2] for h in holes)})
    starts = defaultdict(list)
    for hole in holes:
        starts[hole[0]].append(hole)
    active = []
    result = []
    open_spans = {}
    for left, right in zip(edges, edges[1:]):
        active = [h for h in active if h[2] > left] + starts.get(left, [])
        covered = sorted((h[1], h[3]) for h in active)
        spans = []
        bottom = y0
        for low, high in covered:
            if low > bottom:
                spans.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < y1:
            spans.append((bottom, y1))
        for span in list(open_spans):
            if span not in spans:
                result.append((open_spans.pop(span), span[0], left, span[1]))
        for span in spans:
            open_spans.setdefault(span, left)
    for span, left in open_spans.items():
        result.append((left, span[0], x1, span[1]))
    return sorted(result)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input", help="the layout tool's abstract, whose pins are kept")
    parser.add_argument("output")
    parser.add_argument("--supply", required=True, help="supply shapes, one 'NET LAYER x0 y0 x1 y1' a line, um")
    parser.add_argument("--closed", required=True, help="closed boxes, one 'LAYER x0 y0 x1 y1' a line, um")
    parser.add_argument("--clearance", type=float, default=0.06, help="room left around each pin, um")
    args = parser.parse_args()

    with open(args.input) as file:
        lines = file.read().splitlines()
    pins, order, obs, size = parse(lines)
    supply = read_boxes(args.supply, 2)
    closed = read_boxes(args.closed, 1)

    nets = sorted({net for net, _, _ in supply})
    for net in nets:
        if net not in pins:
            sys.exit(f"top_abstract: the abstract has no pin {net}")
    if not nets:
        sys.exit("top_abstract: no supply shapes")

    out = lines[:pins[order[0]]["start"]]
    for name in order:
        section = lines[pins[name]["start"]:pins[name]["end"] + 1]
        if name in nets:
            # The mesh stands in for whatever port the tool wrote.
            head = [line for line in section[1:] if re.match(r"^\s*(DIRECTION|USE|SHAPE)\b", line)]
            section = [section[0], *head, "    PORT"]
            for layer in sorted({layer for net, layer, _ in supply if net == name}):
                section.append(f"      LAYER {layer} ;")
                section.extend(f"        RECT  {' '.join(um(v) for v in box) } ;"
                               for net, shape_layer, box in supply if net == name and shape_layer == layer)
            section += ["    END", f"  END {name}"]
        out.extend(section)

    # obstructions
    clearance = nm(args.clearance)
    out.append("  OBS")
    count = 0
    for layer, box in closed:
        holes = [(s[0] - clearance, s[1] - clearance, s[2] + clearance, s[3] + clearance)
                 for name in order if name not in nets
                 for shape_layer, s in pins[name]["shapes"] if shape_layer == layer]
        rects = complement(box, holes)
        out.append(f"    LAYER {layer} ;")
        out.extend(f"     RECT  {' '.join(um(v) for v in rect)} ;" for rect in rects)
        count += len(rects)
    out.append("  END")
    out.extend(lines[obs[1] + 1:])

    with open(args.output, "w") as file:
        file.write("\n".join(out) + "\n")
    signals = len(order) - len(nets)
    print(f"{args.output}: {signals} signal pins, {len(supply)} supply shapes on "
          f"{' '.join(sorted({layer for _, layer, _ in supply}))}, {count} obstructions on "
          f"{' '.join(layer for layer, _ in closed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
