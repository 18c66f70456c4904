#!/usr/bin/env python3
"""Turns the partition's raw LEF abstract into the view that the top reads.

The raw abstract holds the partition's exact shapes on the layers that the
top may route over, and lists the wire on each pin as an obstruction too.
The router's checker then reads the top's wire ending on a pin as a line end
against a foreign shape. Every obstruction that touches a pin on the pin's
layer, directly or through other touching shapes, is metal of that pin's
net (the layout is clean, so shapes of two nets never touch). Where all of
that metal lies within a clearance of the pin, more than the end-of-line
keep-out, it joins the pin, since leaving it out made room for a top wire's
end right beside it. Otherwise it stays an obstruction but loses what lies
within the clearance, which is too little for a wire of another net to pass.
Joining the long runs to the pins too drew the top's vias deep into the
partition's pin margins, where its M6 and M7 then ran out of tracks.
The closed part of each layer is added last as one obstruction, and the
shapes that it covers are left out."""

import argparse
import re
import sys
from collections import defaultdict

RECT = re.compile(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
BUCKET = 2.0


def parse(lines):
    """Pins with their port shapes and the line that ends each port, the
    obstructions by layer, and the macro's size."""
    pins = {}
    obstructions = defaultdict(list)
    size = None
    pin = None
    section = None
    layer = None
    for index, line in enumerate(lines):
        if match := re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line):
            size = tuple(map(float, match.groups()))
        elif match := re.match(r"^\s*PIN\s+(\S+)", line):
            pin = match.group(1)
            pins[pin] = {"shapes": [], "port_end": None}
            section = "pin"
        elif re.match(r"^\s*OBS\b", line):
            section = "obs"
            pin = None
        elif section == "pin" and re.match(r"^\s*END\s*$", line):
            pins[pin]["port_end"] = index
        elif section == "pin" and re.match(rf"^\s*END\s+{re.escape(pin)}\s*$", line):
            section = None
        elif section == "obs" and re.match(r"^\s*END\s*$", line):
            section = None
        elif match := LAYER.match(line):
            layer = match.group(1)
        elif match := RECT.match(line):
            box = tuple(map(float, match.groups()))
            if section == "pin":
                pins[pin]["shapes"].append((layer, box))
            elif section == "obs":
                obstructions[layer].append(box)
    if size is None:
        raise ValueError("no SIZE in the abstract")
    for name, pin in pins.items():
        if pin["port_end"] is None or not pin["shapes"]:
            raise ValueError(f"pin {name} has no port shapes")
    return pins, obstructions, size


def touch(a, b, tolerance=1e-6):
    return a[0] <= b[2] + tolerance and b[0] <= a[2] + tolerance and a[1] <= b[3] + tolerance and b[1] <= a[3] + tolerance


def buckets_of(box):
    for i in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
        for j in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
            yield i, j


def covers_die(box, size):
    return box[0] <= 0 and box[1] <= 0 and box[2] >= size[0] and box[3] >= size[1]


def subtract(box, cut):
    """The parts of box outside cut, as rectangles."""
    x0, y0, x1, y1 = box
    a, b, c, d = cut
    if not (a < x1 and x0 < c and b < y1 and y0 < d):
        return [box]
    pieces = [(x0, y0, min(x1, a), y1), (max(x0, c), y0, x1, y1),
              (max(x0, a), y0, min(x1, c), min(y1, b)), (max(x0, a), max(y0, d), min(x1, c), y1)]
    return [p for p in pieces if p[2] - p[0] > 1e-6 and p[3] - p[1] > 1e-6]


def pin_metal(pins, obstructions, size):
    """The obstructions connected to each pin on its layer, by pin; the rest
    of the obstructions stay in place."""
    joined = defaultdict(list)
    owner = {}
    for layer, boxes in obstructions.items():
        if any(covers_die(box, size) for box in boxes):
            continue
        index = defaultdict(list)
        for number, box in enumerate(boxes):
            for key in buckets_of(box):
                index[key].append(number)
        for name, pin in pins.items():
            frontier = [box for shape_layer, box in pin["shapes"] if shape_layer == layer]
            while frontier:
                box = frontier.pop()
                for key in buckets_of(box):
                    for number in index[key]:
                        if owner.get((layer, number)) == name:
                            continue
                        if not touch(box, boxes[number]):
                            continue
                        if (layer, number) in owner:
                            raise ValueError(f"{layer} shape {boxes[number]} touches pins {owner[layer, number]} and {name}")
                        owner[layer, number] = name
                        joined[name].append((layer, boxes[number]))
                        frontier.append(boxes[number])
    for layer in obstructions:
        obstructions[layer] = [box for number, box in enumerate(obstructions[layer]) if (layer, number) not in owner]
    return joined


def clear_pins(pins, joined, obstructions, clearance):
    """Puts each pin's own metal back. Where all of it lies within the
    clearance of the pin it joins the pin, since hiding it would leave room
    for another wire's end right beside it. Otherwise it stays an
    obstruction, less what lies within the clearance. Returns the shapes
    that join each pin and the number of shapes cut back."""
    added = defaultdict(list)
    cut = 0
    for name, shapes in joined.items():
        grown = [(layer, (pin[0] - clearance, pin[1] - clearance, pin[2] + clearance, pin[3] + clearance))
                 for layer, pin in pins[name]["shapes"]]
        if all(any(layer == grown_layer and inside(box, outer) for grown_layer, outer in grown) for layer, box in shapes):
            added[name].extend(shapes)
            continue
        for layer, box in shapes:
            pieces = [box]
            for grown_layer, outer in grown:
                if grown_layer == layer:
                    pieces = [part for piece in pieces for part in subtract(piece, outer)]
            cut += pieces != [box]
            obstructions[layer].extend(pieces)
    return added, cut


def read_closed(path):
    closed = defaultdict(list)
    with open(path) as file:
        for line in file:
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            closed[fields[0]].append(tuple(map(float, fields[1:])))
    return closed


def inside(box, outer, tolerance=1e-6):
    return box[0] >= outer[0] - tolerance and box[1] >= outer[1] - tolerance and \
        box[2] <= outer[2] + tolerance and box[3] <= outer[3] + tolerance


def rect_line(box, indent):
    return f"{indent}RECT {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} ;"


def supply_last(lines):
    """The supply pins moved to just ahead of the obstructions, where the
    flow's own database lists them. A database read back from DEF, as a
    metal-only ECO's is, lists them first, and the view would differ from
    the release's in order alone."""
    kept, supply, block, name = [], [], None, None
    for line in lines:
        if block is None and (match := re.match(r"^\s*PIN\s+(\S+)", line)):
            block, name = [line], match.group(1)
            continue
        if block is not None:
            block.append(line)
            if re.match(rf"^\s*END\s+{re.escape(name)}\s*$", line):
                power = any(re.match(r"^\s*USE\s+(POWER|GROUND)\s*;", text) for text in block)
                (supply if power else kept).extend(block)
                block = None
            continue
        kept.append(line)
    if block is not None:
        raise ValueError(f"the abstract's pin {name} has no END")
    obs = next(index for index, line in enumerate(kept) if re.match(r"^\s*OBS\b", line))
    return kept[:obs] + supply + kept[obs:]


def write(lines, pins, added, obstructions, path):
    insert = {}
    for name, shapes in added.items():
        text = []
        for layer in sorted({layer for layer, _ in shapes}):
            text.append(f"      LAYER {layer} ;")
            text.extend(rect_line(box, "        ") for shape_layer, box in shapes if shape_layer == layer)
        insert[pins[name]["port_end"]] = text
    out = []
    section = None
    for index, line in enumerate(lines):
        if re.match(r"^\s*OBS\b", line):
            section = "obs"
            out.append(line)
            for layer, boxes in obstructions.items():
                if not boxes:
                    continue
                out.append(f"      LAYER {layer} ;")
                out.extend(rect_line(box, "        ") for box in boxes)
            continue
        if section == "obs":
            if re.match(r"^\s*END\s*$", line):
                section = None
                out.append(line)
            continue
        if index in insert:
            out.extend(insert[index])
        out.append(line)
    if not any(re.match(r"^\s*OBS\b", line) for line in lines):
        raise ValueError("the abstract has no OBS section")
    out = supply_last(out)
    with open(path, "w") as file:
        file.write("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--closed", required=True, help="closed boxes, one 'LAYER x0 y0 x1 y1' a line, um")
    parser.add_argument("--clearance", type=float, default=0.06, help="room left around each pin, um")
    args = parser.parse_args()

    with open(args.input) as file:
        lines = file.read().splitlines()
    pins, obstructions, size = parse(lines)
    joined = pin_metal(pins, obstructions, size)
    added, cut = clear_pins(pins, joined, obstructions, args.clearance)
    closed = read_closed(args.closed)
    dropped = 0
    for layer, boxes in closed.items():
        kept = [box for box in obstructions.get(layer, []) if not any(inside(box, outer) for outer in boxes)]
        dropped += len(obstructions.get(layer, [])) - len(kept)
        obstructions[layer] = kept + boxes
    write(lines, pins, added, obstructions, args.output)
    print(f"{args.output}: {len(added)} pins took their own short stubs, {cut} shapes of the others were "
          f"cut back by {args.clearance} um, "
          f"{dropped} shapes under the closed boxes left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
