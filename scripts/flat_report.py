#!/usr/bin/env python3
"""Setup and hold of the flat design, from the record file of each corner."""

import argparse
import os
import sys
from collections import defaultdict

from flat_tables import (Missing, check_fields, driver_table, header, number, ps, read_records, session_faults,
                         table, write_json)

TIMING_FIELDS = {"summary": 5, "failing": 10, "boundary": 11, "hold_group_defined": 4, "hold_group": 11,
                 "hold_group_none": 3}


def scene_figures(records, scene):
    found = {"setup": None, "hold": None}
    failing = {"setup": [], "hold": []}
    boundary = {"setup": [], "hold": []}
    for fields in records:
        kind = fields[0]
        direction = None
        if kind == "boundary":
            direction, fields = fields[1], fields[1:]
        if kind not in ("summary", "failing", "boundary") or fields[1] != scene:
            continue
        check = fields[2]
        if kind == "summary":
            found[check] = {"wns_ps": number(fields[3], fields), "tns_ps": number(fields[4], fields)}
            continue
        path = record_path(fields)
        if direction:
            path["direction"] = direction
        (failing if kind == "failing" else boundary)[check].append(path)
    for check in ("setup", "hold"):
        if found[check] is None:
            raise Missing(f"no {check} summary for {scene}")
        found[check]["failing_endpoints"] = len(failing[check])
        found[check]["groups"] = groups(failing[check])
        found[check]["boundary_paths"] = sorted(boundary[check], key=lambda p: p["slack_ps"])
    return found


def record_path(fields):
    """A path of the record, from its scene field on."""
    return {"slack_ps": number(fields[3], fields), "launch": fields[4], "capture": fields[5],
            "from_level": fields[6], "to_level": fields[7], "from": fields[8], "to": fields[9]}


def hold_groups(records, corner, modes):
    """Worst hold path of each path group that the session defines, in each of its modes."""
    defined = {}
    worst = {}
    for fields in records:
        if fields[0] == "hold_group_defined":
            defined[fields[1]] = {"modes": fields[2].split(","), "paths": fields[3]}
        elif fields[0] == "hold_group":
            worst[(fields[1], fields[2])] = record_path(fields[1:])
        elif fields[0] == "hold_group_none":
            worst[(fields[1], fields[2])] = None
    if not defined:
        raise Missing("the records define no hold group")
    found = {}
    for group, definition in defined.items():
        entry = {**definition, "worst": {}}
        for mode in definition["modes"]:
            if mode not in modes:
                continue
            scene = f"{mode}_{corner}"
            if (group, scene) not in worst:
                raise Missing(f"no hold record of group {group} in {scene}")
            entry["worst"][mode] = worst[(group, scene)]
        found[group] = entry
    return found


def groups(paths):
    """Failing endpoints by launch and capture clock and by the levels they join."""
    grouped = defaultdict(list)
    for path in paths:
        levels = "top" if path["from_level"] == path["to_level"] == "top" else (
            "partition" if path["from_level"] == path["to_level"] else "across")
        grouped[(path["launch"], path["capture"], levels)].append(path)
    rows = []
    for (launch, capture, levels), members in grouped.items():
        worst = min(members, key=lambda p: p["slack_ps"])
        rows.append({"launch": launch, "capture": capture, "levels": levels, "endpoints": len(members),
                     "worst_ps": worst["slack_ps"], "example": f"{worst['from']} -> {worst['to']}"})
    return sorted(rows, key=lambda row: row["worst_ps"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--records", required=True, help="folder of the timing_CORNER.tsv files")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--hold-group-corners", nargs="*", default=[], help="corners whose hold by path group is shown")
    parser.add_argument("--setup-bound", type=float, default=0.0, help="least setup slack that passes, in ps")
    parser.add_argument("--hold-bound", type=float, default=0.0, help="least hold slack that passes, in ps")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    figures = {"corners": {}, "faults": []}
    faults = figures["faults"]
    for corner in args.corners:
        try:
            records = read_records(os.path.join(args.records, f"timing_{corner}.tsv"))
            session = header(records)
            if session["corner"] != corner:
                raise Missing(f"timing_{corner}.tsv holds corner {session['corner']}")
            check_fields(records, TIMING_FIELDS)
            modes = {mode: scene_figures(records, f"{mode}_{corner}") for mode in args.modes}
            held = hold_groups(records, corner, args.modes)
        except Missing as problem:
            faults.append(f"{corner}: {problem}")
            continue
        faults.extend(session_faults(session))
        figures["corners"][corner] = {"session": session, "modes": modes, "hold_groups": held}

    rows = []
    for corner, data in figures["corners"].items():
        for mode, found in data["modes"].items():
            setup, hold = found["setup"], found["hold"]
            rows.append([corner.upper(), mode, ps(setup["wns_ps"]), f"{setup['tns_ps']:.1f}", setup["failing_endpoints"],
                         ps(hold["wns_ps"]), f"{hold['tns_ps']:.1f}", hold["failing_endpoints"]])
            for check, bound in (("setup", args.setup_bound), ("hold", args.hold_bound)):
                if found[check]["wns_ps"] < 0:
                    faults.append(f"{mode} {corner.upper()} {check}: WNS {found[check]['wns_ps']:.1f} ps, "
                                  f"{found[check]['failing_endpoints']} endpoints")
                elif found[check]["wns_ps"] < bound:
                    faults.append(f"{mode} {corner.upper()} {check}: WNS {found[check]['wns_ps']:.1f} ps, "
                                  f"under the bound of {bound:g} ps")
    print(f"Flat timing (ps), bounds {args.setup_bound:g} ps of setup and {args.hold_bound:g} ps of hold\n")
    print(table(["corner", "mode", "setup WNS", "setup TNS", "fails", "hold WNS", "hold TNS", "fails"], rows))

    rows = []
    for corner, data in figures["corners"].items():
        for mode, found in data["modes"].items():
            for check in ("setup", "hold"):
                for direction in ("into", "out_of"):
                    paths = [p for p in found[check]["boundary_paths"] if p["direction"] == direction]
                    if not paths:
                        continue
                    path = paths[0]
                    rows.append([corner.upper(), mode, check, direction.replace("_", " "), ps(path["slack_ps"]),
                                 f"{path['launch']} > {path['capture']}", f"{path['from']} > {path['to']}"])
    if rows:
        print("\nWorst paths into and out of the partitions (ps)\n")
        print(table(["corner", "mode", "check", "partitions", "slack", "clocks", "path"], rows))

    rows = []
    for corner, data in figures["corners"].items():
        for mode, found in data["modes"].items():
            for check in ("setup", "hold"):
                for group in found[check]["groups"]:
                    rows.append([corner.upper(), mode, check, f"{group['launch']} > {group['capture']}", group["levels"],
                                 group["endpoints"], ps(group["worst_ps"])])
    if rows:
        print("\nFailing endpoints by clocks and levels (ps)\n")
        print(table(["corner", "mode", "check", "clocks", "levels", "endpoints", "worst"], rows))

    # Hold of each path group, at the fast corner
    rows = []
    for corner in args.hold_group_corners:
        if corner not in args.corners:
            faults.append(f"hold groups are wanted at {corner.upper()}, which is not timed")
            continue
        if corner not in figures["corners"]:
            continue
        for group, entry in figures["corners"][corner]["hold_groups"].items():
            for mode, path in entry["worst"].items():
                if path is None:
                    faults.append(f"{mode} {corner.upper()} {group}: no hold path {entry['paths']}")
                    rows.append([corner.upper(), mode, group, "none", "", "", "missed"])
                    continue
                verdict = "met" if path["slack_ps"] >= args.hold_bound else "missed"
                if verdict == "missed":
                    faults.append(f"{mode} {corner.upper()} {group}: hold {path['slack_ps']:.1f} ps"
                                  + (f", under the bound of {args.hold_bound:g} ps" if path["slack_ps"] >= 0 else ""))
                rows.append([corner.upper(), mode, group, ps(path["slack_ps"]), f"{path['launch']} > {path['capture']}",
                             f"{path['from']} > {path['to']}", verdict])
    if args.hold_group_corners:
        print("\nWorst hold of each path group (ps)\n")
        print(table(["corner", "mode", "group", "slack", "clocks", "path", "result"], rows))
        if figures["corners"]:
            definitions = next(iter(figures["corners"].values()))["hold_groups"]
            print("\nGroups: " + "; ".join(f"{group}, paths {entry['paths']} ({' and '.join(entry['modes'])})"
                                          for group, entry in definitions.items()) + ".")

    sessions = [data["session"] for data in figures["corners"].values()]
    if sessions:
        first = sessions[0]
        views = ", ".join(f"{view['level']} at {view['stage']} ({view['parasitics']} parasitics)" for view in first["views"])
        print(f"\nViews: {views}; clocks {'propagated' if first['propagated'] else 'ideal'}; "
              f"{len(first['copies'])} partition copies.")
        for text in sorted({text for session in sessions for text in session["link_notes"]}):
            print(f"Link note: {text}")
        notes = {(note["mode"], note["text"]) for session in sessions for note in session["sdc_notes"]}
        for mode, text in sorted(notes):
            print(f"Constraint note ({mode}): {text}")

        # drivers without parasitics
        counts = sorted({session["unannotated"] + session["partial"] for session in sessions})
        corners = [session["corner"].upper() for session in sessions]
        loaded = sorted({driver["driver"] for session in sessions for driver in session["unexplained"]})
        print(f"\nDrivers without parasitics: {' or '.join(str(value) for value in counts)} at "
              f"{', '.join(corners[:-1]) + ' and ' if len(corners) > 1 else ''}{corners[-1]}, "
              f"{len(loaded) or 'none'} with a load or with parasitics in part.")
        unloaded = driver_table(sessions)
        if unloaded:
            print("Those without a load have no wire in the layout, so no parasitics to read:\n")
            print(unloaded)

        # exceptions at partition pins
        mapped = {(entry["mode"], entry["command"], entry["pins"], entry["first"], entry["endpoints"])
                  for session in sessions for entry in session["mapped"]}
        if mapped:
            print("\nExceptions that start or end at a partition's pin, taken flat through that pin:\n")
            print(table(["mode", "exception", "partition pins", "first pin", "endpoints"],
                        [list(entry) for entry in sorted(mapped)]))
    if len(figures["corners"]) != len(args.corners):
        faults.append("not every corner was timed")

    write_json(args.json, figures)
    if faults:
        print("\nFLAT TIMING FAILED")
        for fault in faults:
            print(f"  {fault}")
        return 1
    print("\nFLAT TIMING PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
