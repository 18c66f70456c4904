#!/usr/bin/env python3
"""Gaps between the hard blocks of the top's row, and between neighbouring partitions, from the top's DEF."""

import sys

from cells_layout import layout_parser, outline, read_def, read_lefs
from flat_tables import Missing, table, write_json


def main():
    parser = layout_parser(__doc__)
    parser.add_argument("--gap-limit", type=float, required=True, help="widest gap in the row, um")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    faults = []
    figures = {"def": args.def_path, "stage": args.stage, "gap_limit_um": args.gap_limit, "faults": faults}
    try:
        masters, _ = read_lefs(args.lef)
        design = read_def(args.def_path)
        blocks = {}
        for name, component in design["components"].items():
            master = masters.get(component["master"])
            if master is None or not master["class"].startswith("BLOCK"):
                continue
            if component["x"] is None:
                raise Missing(f"block {name} is not placed")
            blocks[name] = {"master": component["master"], "box": outline(component, master, design["units"])}
        partitions = sorted((n for n, b in blocks.items() if b["master"] == args.partition),
                            key=lambda n: blocks[n]["box"][0])
        if len(partitions) < 2:
            raise Missing(f"{len(partitions)} partitions in {args.def_path}, so there is no row")
    except Missing as problem:
        faults.append(str(problem))
        write_json(args.json, figures)
        print(f"CHANNELS FAILED\n  {problem}")
        return 1

    # The row is every block that shares height with the partitions.
    low = min(blocks[n]["box"][1] for n in partitions)
    high = max(blocks[n]["box"][3] for n in partitions)
    row = sorted((n for n, b in blocks.items() if b["box"][1] < high and b["box"][3] > low),
                 key=lambda n: blocks[n]["box"][0])
    gaps = []
    for west, east in zip(row, row[1:]):
        gap = blocks[east]["box"][0] - blocks[west]["box"][2]
        gaps.append({"west": west, "east": east, "gap_um": round(gap, 3)})
        if gap < 0:
            faults.append(f"{west} and {east} overlap by {-gap:.3f} um")
        elif gap > args.gap_limit:
            faults.append(f"{gap:.3f} um between {west} and {east}, over {args.gap_limit:g}")
    distances = []
    for west, east in zip(partitions, partitions[1:]):
        distances.append({"west": west, "east": east,
                          "distance_um": round(blocks[east]["box"][0] - blocks[west]["box"][2], 3),
                          "between": [n for n in row if row.index(west) < row.index(n) < row.index(east)]})
    figures.update({"row": row, "gaps": gaps, "partition_distances": distances,
                    "widest_gap_um": max((g["gap_um"] for g in gaps), default=None)})

    print(f"Gaps between the hard blocks of the row ({args.stage or args.def_path})\n")
    print(table(["west", "east", "gap um", "limit um"],
                [[g["west"], g["east"], f"{g['gap_um']:.3f}", f"{args.gap_limit:g}"] for g in gaps]))
    print("\nDistance between neighbouring partitions, reported without a limit\n")
    print(table(["west", "east", "distance um", "blocks between"],
                [[d["west"], d["east"], f"{d['distance_um']:.3f}", " ".join(d["between"]) or "none"] for d in distances]))

    write_json(args.json, figures)
    if faults:
        print("\nCHANNELS FAILED")
        for fault in faults:
            print(f"  {fault}")
        return 1
    print("\nCHANNELS PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
