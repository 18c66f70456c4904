#!/usr/bin/env python3
"""Insertion delay, skew and clock-network slew of the flat design, from the record file of each corner."""

import argparse
import re
import fnmatch
import os
import sys
from collections import defaultdict

from flat_tables import Missing, check_fields, header, number, ps, read_records, session_faults, table, write_json

SPARE_CLOCK = re.compile(r"(^|/)spare_\d+_SDFH\w*/CLK$")
CLOCK_FIELDS = {"clock": 4, "sink": 7, "unclocked": 5, "slew_limit": 5, "slew": 7, "slew_pins": 3}


def parse_limit(text):
    try:
        registers, modes, insertion, skew = text.split(":")
        return {"registers": registers, "modes": modes.split(","), "insertion_ps": float(insertion),
                "skew_ps": float(skew)}
    except ValueError:
        raise argparse.ArgumentTypeError(f"not CLOCK:MODES:INSERTION:SKEW: {text}") from None


def parse_figure(text):
    try:
        clock, mode = text.split(":")
        return {"clock": clock, "mode": mode}
    except ValueError:
        raise argparse.ArgumentTypeError(f"not CLOCK:MODE: {text}") from None


def parse_lead(text):
    try:
        registers, clock, reference, mode = text.split(":")
        return {"registers": registers, "clock": clock, "reference": reference, "mode": mode}
    except ValueError:
        raise argparse.ArgumentTypeError(f"not REGISTERS:CLOCK:REFERENCE:MODE: {text}") from None


def spread(values):
    if not values:
        return None
    return {"count": len(values), "min_ps": min(values), "max_ps": max(values), "skew_ps": max(values) - min(values),
            "mean_ps": sum(values) / len(values)}


def corner_figures(records, modes):
    check_fields(records, CLOCK_FIELDS)
    sinks = defaultdict(list)
    clocks = defaultdict(list)
    limits = defaultdict(list)
    slews = defaultdict(list)
    measured = {}
    unclocked = defaultdict(list)
    for fields in records:
        kind = fields[0]
        if kind == "unclocked":
            unclocked[fields[1]].append({"kind": fields[2], "level": fields[3], "pin": fields[4]})
        elif kind == "clock":
            clocks[fields[1]].append(fields[2])
        elif kind == "sink":
            sinks[fields[1]].append({"clock": fields[2], "kind": fields[3], "level": fields[4], "pin": fields[5],
                                     "latency_ps": number(fields[6], fields)})
        elif kind == "slew_limit":
            limits[fields[1]].append({"clock": fields[2], "edges": fields[3], "limit_ps": number(fields[4], fields)})
        elif kind == "slew":
            slews[fields[1]].append({"clocks": fields[2].split(","), "level": fields[3], "pin": fields[4],
                                     "rise_ps": number(fields[5], fields), "fall_ps": number(fields[6], fields)})
        elif kind == "slew_pins":
            measured[fields[1]] = int(number(fields[2], fields))
    for mode in modes:
        if mode not in clocks:
            raise Missing(f"no clocks recorded in mode {mode}")
        if mode not in measured:
            raise Missing(f"no clock slew section in mode {mode}")
        if not sinks[mode]:
            raise Missing(f"no register clock pins recorded in mode {mode}")
    return sinks, clocks, limits, slews, measured, unclocked


def arrivals(sinks, pins):
    """Each pin's arrivals in a mode, by clock; pins that no clock reaches are left out."""
    found = defaultdict(dict)
    for sink in sinks:
        if sink["pin"] in pins:
            found[sink["pin"]][sink["clock"]] = sink["latency_ps"]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--records", required=True, help="folder of the clock_CORNER.tsv files")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--functional-mode", default="func", help="the mode whose clocks name the register sets")
    parser.add_argument("--limit", action="append", default=[], type=parse_limit,
                        help="CLOCK:MODES:INSERTION:SKEW in ps, for the flops that CLOCK (a pattern) clocks in the "
                             "functional mode, checked in each of the comma-separated MODES")
    parser.add_argument("--figure", action="append", default=[], type=parse_figure,
                        help="CLOCK:MODE, the skew over every flop that CLOCK reaches in MODE, shown without a limit")
    parser.add_argument("--lead", action="append", default=[], type=parse_lead,
                        help="REGISTERS:CLOCK:REFERENCE:MODE, how far ahead of the REFERENCE clock's functional flops "
                             "the flops whose pins match REGISTERS and whose functional clock matches CLOCK are "
                             "clocked in MODE, shown without a limit")
    parser.add_argument("--reason", default="", help="why the figures carry no limit")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    faults = []
    figures = {"limits": args.limit, "figures": args.figure, "leads": args.lead, "corners": {}, "faults": faults}
    functional = args.functional_mode
    if functional not in args.modes:
        faults.append(f"the functional mode {functional} is not among the modes measured, so no register set is known")
    for limit in args.limit:
        for mode in limit["modes"]:
            if mode not in args.modes:
                faults.append(f"the limit for {limit['registers']} names mode {mode}, which is not measured")
    for wanted in args.figure + args.lead:
        if wanted["mode"] not in args.modes:
            faults.append(f"a figure names mode {wanted['mode']}, which is not measured")
    set_rows, figure_rows, lead_rows, level_rows, macro_rows, slew_rows = [], [], [], [], [], []
    slew_limited = False

    for corner in args.corners:
        try:
            records = read_records(os.path.join(args.records, f"clock_{corner}.tsv"))
            session = header(records)
            sinks, clocks, limits, slews, measured, unclocked = corner_figures(records, args.modes)
        except Missing as problem:
            faults.append(f"{corner}: {problem}")
            continue
        faults.extend(session_faults(session))
        if not session["propagated"]:
            faults.append(f"{corner}: the clocks are ideal, since a level has no tree yet")
            continue
        result = {"session": session, "modes": {}, "sets": [], "figures": [], "leads": []}
        figures["corners"][corner] = result
        name = corner.upper()

        # Each flop's functional clock, which names its register set in every mode
        home = {sink["pin"]: sink["clock"] for sink in sinks[functional] if sink["kind"] == "flop"}

        for mode in args.modes:
            found = result["modes"].setdefault(mode, {"clocks": {}, "slew": None})

            # A register that no clock reaches has no insertion delay to meet.
            # Unused spare flops are the one kind allowed: their clock is tied
            # low until a metal-only change puts them to use.
            spares = [sink for sink in unclocked[mode] if SPARE_CLOCK.search(sink["pin"])]
            others = [sink for sink in unclocked[mode] if not SPARE_CLOCK.search(sink["pin"])]
            found["unclocked"] = len(others)
            found["unclocked_spares"] = len(spares)
            if others:
                levels = sorted({sink["level"] for sink in others})
                faults.append(f"{mode} {name}: {len(others)} registers without a clock, in "
                              f"{' '.join(levels)}, such as {others[0]['pin']}")

            for clock in clocks[mode]:
                flops = [s for s in sinks[mode] if s["clock"] == clock and s["kind"] == "flop"]
                macros = [s for s in sinks[mode] if s["clock"] == clock and s["kind"] == "macro"]
                entry = {"flops": spread([s["latency_ps"] for s in flops]),
                         "macros": spread([s["latency_ps"] for s in macros]), "groups": {}}
                found["clocks"][clock] = entry
                if entry["flops"] is None:
                    faults.append(f"{mode} {name} {clock}: no flop on this clock")
                    continue
                flop = entry["flops"]
                if mode != functional:
                    for group in sorted({home.get(s["pin"], "none") for s in flops}):
                        entry["groups"][group] = spread([s["latency_ps"] for s in flops
                                                         if home.get(s["pin"], "none") == group])
                entry["sides"] = {"top": spread([s["latency_ps"] for s in flops if s["level"] == "top"]),
                                  "partitions": spread([s["latency_ps"] for s in flops if s["level"] != "top"])}
                for level, values in entry["sides"].items():
                    if values is None:
                        continue
                    level_rows.append([name, mode, clock, level, values["count"], f"{values['min_ps']:.1f}",
                                       f"{values['max_ps']:.1f}", f"{values['mean_ps']:.1f}"])
                for group, values in entry["groups"].items():
                    level_rows.append([name, mode, clock, f"{group} flops", values["count"],
                                       f"{values['min_ps']:.1f}", f"{values['max_ps']:.1f}", f"{values['mean_ps']:.1f}"])
                if entry["macros"]:
                    macro = entry["macros"]
                    macro_rows.append([name, mode, clock, macro["count"], f"{macro['min_ps']:.1f}",
                                       f"{macro['max_ps']:.1f}", ps(macro["mean_ps"] - flop["mean_ps"])])

            # Clock-network slew, where the SDC limits it
            if limits[mode]:
                slew_limited = True
                if measured[mode] == 0:
                    faults.append(f"{mode} {name}: the SDC limits clock slew, but no clock pin was measured")
                worst = {}
                over = []
                for pin in slews[mode]:
                    for bound in limits[mode]:
                        if bound["clock"] not in pin["clocks"]:
                            continue
                        values = {"rise": [pin["rise_ps"]], "fall": [pin["fall_ps"]],
                                  "both": [pin["rise_ps"], pin["fall_ps"]]}[bound["edges"]]
                        slew = max(values)
                        key = bound["clock"]
                        if key not in worst or slew - bound["limit_ps"] > worst[key][0]:
                            worst[key] = (slew - bound["limit_ps"], slew, bound["limit_ps"], pin["pin"])
                        if slew > bound["limit_ps"]:
                            over.append((key, slew, bound["limit_ps"], pin["pin"]))
                found["slew"] = {"limits": limits[mode], "pins": measured[mode], "over": len(over),
                                 "worst": {k: {"slew_ps": v[1], "limit_ps": v[2], "pin": v[3]} for k, v in worst.items()}}
                for clock, (margin, slew, bound, pin) in sorted(worst.items()):
                    slew_rows.append([name, mode, clock, f"{slew:.1f}", f"{bound:.1f}",
                                      sum(1 for o in over if o[0] == clock), pin])
                for clock, slew, bound, pin in over[:20]:
                    faults.append(f"{mode} {name} {clock}: slew {slew:.1f} ps over {bound:.1f} at {pin}")
                if len(over) > 20:
                    faults.append(f"and {len(over) - 20} more clock pins over their slew limit")

        if functional not in args.modes:
            continue

        # Register sets against their limits
        # A set is the flops that one clock reaches in the functional mode. In
        # another mode the same flops are timed on whatever clock reaches them
        # there (scan_clk in shift), and every one of them must have an arrival.
        for limit in args.limit:
            named = sorted({clock for pin, clock in home.items() if fnmatch.fnmatchcase(clock, limit["registers"])})
            if not named:
                faults.append(f"{name}: the limit for {limit['registers']} matches no clock of a {functional} flop")
                continue
            for clock in named:
                pins = {pin for pin, home_clock in home.items() if home_clock == clock}
                for mode in [m for m in limit["modes"] if m in args.modes]:
                    if mode == functional:
                        found = {pin: {clock: late} for pin, late in
                                 ((s["pin"], s["latency_ps"]) for s in sinks[mode] if s["clock"] == clock) if pin in pins}
                    else:
                        found = arrivals(sinks[mode], pins)
                    lost = sorted(pins - set(found))
                    if lost:
                        faults.append(f"{mode} {name} {clock} registers: {len(lost)} of {len(pins)} have no clock "
                                      f"arrival, such as {lost[0]}")
                    late = [(value, pin) for pin, values in found.items() for value in values.values()]
                    values = spread([value for value, _ in late])
                    arriving = sorted({c for values in found.values() for c in values})
                    entry = {"registers": clock, "mode": mode, "clocks": arriving, "flops": values,
                             "limit": {"insertion_ps": limit["insertion_ps"], "skew_ps": limit["skew_ps"]}}
                    result["sets"].append(entry)
                    if values is None:
                        continue
                    verdict = "met"
                    if values["max_ps"] > limit["insertion_ps"]:
                        verdict = "missed"
                        faults.append(f"{mode} {name} {clock} registers: insertion {values['max_ps']:.1f} ps over "
                                      f"{limit['insertion_ps']:.0f} at {max(late)[1]}")
                    if values["skew_ps"] > limit["skew_ps"]:
                        verdict = "missed"
                        faults.append(f"{mode} {name} {clock} registers: skew {values['skew_ps']:.1f} ps over "
                                      f"{limit['skew_ps']:.0f}")
                    entry["result"] = verdict
                    set_rows.append([name, mode, clock, ",".join(arriving), values["count"], f"{values['min_ps']:.1f}",
                                     f"{values['max_ps']:.1f}", f"{values['skew_ps']:.1f}",
                                     f"{limit['insertion_ps']:.0f} / {limit['skew_ps']:.0f}", verdict])

        # Skew of a clock over every flop it reaches, without a limit
        for wanted in args.figure:
            mode = wanted["mode"]
            if mode not in args.modes:
                continue
            values = spread([s["latency_ps"] for s in sinks[mode]
                             if s["clock"] == wanted["clock"] and s["kind"] == "flop"])
            result["figures"].append({**wanted, "flops": values})
            if values is None:
                faults.append(f"{mode} {name} {wanted['clock']}: no flop for the skew figure")
                continue
            figure_rows.append([name, mode, wanted["clock"], values["count"], f"{values['min_ps']:.1f}",
                                f"{values['max_ps']:.1f}", f"{values['skew_ps']:.1f}"])

        # Lead of a register set over a reference set, without a limit
        for wanted in args.lead:
            mode = wanted["mode"]
            if mode not in args.modes:
                continue
            leading = {pin for pin, clock in home.items()
                       if fnmatch.fnmatchcase(pin, wanted["registers"]) and fnmatch.fnmatchcase(clock, wanted["clock"])}
            reference = {pin for pin, clock in home.items() if fnmatch.fnmatchcase(clock, wanted["reference"])}
            label = f"{wanted['registers']} ({wanted['clock']})"
            if not leading or not reference:
                faults.append(f"{mode} {name} {label}: no {'such register' if not leading else 'reference register'} "
                              f"for the lead figure")
                continue
            found = arrivals(sinks[mode], leading | reference)
            lost = sorted((leading | reference) - set(found))
            if lost:
                faults.append(f"{mode} {name} {label}: {len(lost)} registers of the lead figure have no clock "
                              f"arrival, such as {lost[0]}")
                continue
            base = [value for pin in reference for value in found[pin].values()]
            mean, earliest = sum(base) / len(base), min(base)
            entry = {**wanted, "reference_mean_ps": mean, "reference_earliest_ps": earliest, "groups": {}}
            result["leads"].append(entry)
            groups = defaultdict(list)
            for pin in leading:
                groups[pin.split(".")[0].split("/")[0]].extend(found[pin].values())
            groups["all"] = [value for pin in leading for value in found[pin].values()]
            for group, values in sorted(groups.items(), key=lambda item: (item[0] == "all", item[0])):
                ahead = {"count": len(values), "min_ps": min(values), "max_ps": max(values),
                         "ahead_of_mean_ps": [mean - max(values), mean - min(values)],
                         "ahead_of_earliest_ps": [earliest - max(values), earliest - min(values)]}
                entry["groups"][group] = ahead
                lead_rows.append([name, mode, group, ahead["count"], f"{min(values):.1f}", f"{max(values):.1f}",
                                  f"{ahead['ahead_of_mean_ps'][0]:.1f} to {ahead['ahead_of_mean_ps'][1]:.1f}",
                                  f"{ahead['ahead_of_earliest_ps'][0]:.1f} to {ahead['ahead_of_earliest_ps'][1]:.1f}"])
            lead_rows.append([name, mode, f"{wanted['reference']} registers", len(base), f"{earliest:.1f}",
                              f"{max(base):.1f}", f"(mean {mean:.1f})", f"(earliest {earliest:.1f})"])

    print("Clock insertion and skew of each register set, by its functional clock, all levels (ps)\n")
    print(table(["corner", "mode", "registers of", "clocked by", "flops", "min", "max", "skew", "limit", "result"],
                set_rows))
    if figure_rows or lead_rows:
        print("\nFigures without a limit (ps)\n")
        print(table(["corner", "mode", "clock", "flops", "min", "max", "skew"], figure_rows))
        if lead_rows:
            references = ", ".join(sorted({lead["reference"] for lead in args.lead}))
            print(f"\nHow far ahead of the {references} registers the leading registers are clocked (ps)\n")
            print(table(["corner", "mode", "registers", "flops", "min", "max", "ahead of mean", "ahead of earliest"],
                        lead_rows))
        if args.reason:
            print(f"\n{args.reason}")
    if level_rows:
        print("\nTop against the partitions, and in later modes by functional clock (ps)\n")
        print(table(["corner", "mode", "clock", "flops of", "count", "min", "max", "mean"], level_rows))
    if macro_rows:
        print("\nSRAM clock pins (ps)\n")
        print(table(["corner", "mode", "clock", "pins", "min", "max", "mean less flops' mean"], macro_rows))
    if slew_limited:
        print("\nClock-network slew against the SDC's limit (ps)\n")
        print(table(["corner", "mode", "clock", "worst", "limit", "pins over", "worst pin"], slew_rows))
    elif figures["corners"]:
        print("\nThe SDCs set no clock-path slew limit (set_max_transition -clock_path), so clock-network slew is not checked.")
    figures["clock_slew_limited"] = slew_limited
    spare_counts = {mode["unclocked_spares"] for data in figures["corners"].values() for mode in data["modes"].values()}
    if spare_counts - {0}:
        print(f"\n{max(spare_counts)} unused spare flops have no clock, since their clocks are tied low, and are "
              "left out of every figure.")

    sessions = [data["session"] for data in figures["corners"].values()]
    if sessions:
        views = ", ".join(f"{view['level']} at {view['stage']} ({view['parasitics']} parasitics)"
                          for view in sessions[0]["views"])
        print(f"\nViews: {views}; arrival of the active edge, late, derates included.")
        for text in sorted({text for session in sessions for text in session["link_notes"]}):
            print(f"Link note: {text}")
    if len(figures["corners"]) != len(args.corners):
        faults.append("not every corner was measured")

    write_json(args.json, figures)
    if faults:
        print("\nCLOCK TREE FAILED")
        for fault in faults:
            print(f"  {fault}")
        return 1
    print("\nCLOCK TREE PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
