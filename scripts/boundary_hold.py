#!/usr/bin/env python3
"""Worst flat hold paths into the partitions beside the same paths as each level's own sign-off reads them."""

import argparse
import sys


def read_rows(path, kind):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == kind:
                rows.append(fields)
    if not rows:
        sys.exit(f"boundary hold: {path} has no {kind} rows")
    return rows


def hold_slacks(path):
    """(endpoint, startpoint) -> slack in ps from a sign-off timing record."""
    found = {}
    for fields in read_rows(path, "slack"):
        if fields[1:3] != ["min", "hold"]:
            continue
        if len(fields) != 7:
            sys.exit(f"boundary hold: unparsed slack row in {path}: {fields}")
        found[(fields[5], fields[6])] = float(fields[4]) * 1000.0
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="flat timing record at one corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--top", nargs=2, action="append", metavar=("MODE", "RECORD"), required=True)
    parser.add_argument("--partition", nargs=2, action="append", metavar=("MODE", "RECORD"), required=True)
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()
    tops = {mode: hold_slacks(path) for mode, path in args.top}
    partitions = {mode: hold_slacks(path) for mode, path in args.partition}

    flat = {}
    for fields in read_rows(args.flat, "boundary"):
        if len(fields) != 11:
            sys.exit(f"boundary hold: unparsed boundary row: {fields}")
        _, direction, scene, check, slack, _, _, start_region, end_region, start, end = fields
        if direction != "into" or check != "hold" or start_region != "top":
            continue
        mode = scene.rsplit("_", 1)[0]
        flat.setdefault(mode, []).append((float(slack), start, end, end_region))

    print(f"Worst flat hold paths from the top into the partitions at {args.corner.upper()} (ps)")
    print()
    header = ("mode", "flat", "top", "partition", "start", "partition pin", "end")
    lines = []
    for mode in sorted(flat):
        if mode not in tops or mode not in partitions:
            sys.exit(f"boundary hold: no sign-off record of mode {mode}")
        for slack, start, end, copy in sorted(flat[mode])[:args.count]:
            top_rows = [(value, pin) for (pin, source), value in tops[mode].items()
                        if source == start and pin.startswith(copy + "/")]
            if len(top_rows) != 1:
                sys.exit(f"boundary hold: {len(top_rows)} top rows from {start} into {copy}")
            top_slack, pin = top_rows[0]
            port = pin[len(copy) + 1:]
            inner = end[len(copy) + 1:]
            if (inner, port) not in partitions[mode]:
                sys.exit(f"boundary hold: the partition's record has no hold row from {port} to {inner}")
            lines.append((mode, f"{slack:+.1f}", f"{top_slack:+.1f}", f"{partitions[mode][(inner, port)]:+.1f}",
                          start, f"{copy}/{port}", inner))
    widths = [max(len(row[i]) for row in [header] + lines) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in lines:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
