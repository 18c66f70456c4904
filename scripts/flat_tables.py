"""Record files of the flat sessions, and tables in the form of runs/."""

import json
import os


class Missing(Exception):
    """A record file, or a part of one, that a check needs is not there."""


def read_records(path):
    """Lines of a record file as lists of fields; the file must end with its end line."""
    if not os.path.exists(path):
        raise Missing(f"{path} is missing")
    with open(path) as handle:
        records = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not records or records[-1] != ["end"]:
        raise Missing(f"{path} stops before its end line")
    return records[:-1]


HEADER_FIELDS = {"corner": 2, "propagated": 2, "unannotated": 2, "partial": 2, "unloaded": 4, "unexplained": 4,
                 "copies": 2, "view": 4, "link_note": 2, "sdc_note": 3, "mapped_exception": 6}


def shown(line):
    return " | ".join(line)[:160]


def check_fields(records, fields):
    """Every line must be of a known kind and have its number of fields."""
    known = {**HEADER_FIELDS, **fields}
    for line in records:
        if len(line) != known.get(line[0], -1):
            raise Missing(f"unparsed record line: {shown(line)}")


def number(text, line):
    try:
        return float(text)
    except ValueError:
        raise Missing(f"unparsed number {text!r} in: {shown(line)}") from None


def header(records):
    """The session's header lines: corner, clocks, parasitics, views and notes."""
    found = {"views": [], "sdc_notes": [], "link_notes": [], "unloaded": [], "unexplained": [], "mapped": []}
    for fields in records:
        kind = fields[0]
        if kind == "view":
            found["views"].append({"level": fields[1], "stage": fields[2], "parasitics": fields[3]})
        elif kind == "link_note":
            found["link_notes"].append(fields[1])
        elif kind == "sdc_note":
            found["sdc_notes"].append({"mode": fields[1], "text": fields[2]})
        elif kind == "unloaded":
            found["unloaded"].append({"region": fields[1], "pin": fields[2], "count": count(fields[3], fields)})
        elif kind == "unexplained":
            found["unexplained"].append({"driver": fields[1], "pin": fields[2], "reason": fields[3]})
        elif kind == "mapped_exception":
            found["mapped"].append({"mode": fields[1], "command": fields[2], "pins": count(fields[3], fields),
                                    "first": fields[4], "endpoints": count(fields[5], fields)})
        elif kind in ("corner", "propagated", "unannotated", "partial", "copies"):
            found[kind] = fields[1]
    for key in ("corner", "propagated", "copies", "unannotated", "partial"):
        if key not in found:
            raise Missing(f"the records have no {key} line")
    found["propagated"] = found["propagated"] == "1"
    found["copies"] = found["copies"].split()
    found["unannotated"] = count(found["unannotated"], ["unannotated", found["unannotated"]])
    found["partial"] = count(found["partial"], ["partial", found["partial"]])
    return found


def count(text, line):
    if not text.isdigit():
        raise Missing(f"unparsed count {text!r} in: {shown(line)}")
    return int(text)


def session_faults(session):
    """Drivers without parasitics that have a load, and constraints that the flat view does not take.

    A driver whose net has no load has no wire to extract, so only the others
    count against the session. A warning on the constraints, such as an
    exception that no flat path can end at, would leave paths bounded or
    checked otherwise than the levels' own sessions do.
    """
    faults = []
    name = session["corner"].upper()
    listed = sum(entry["count"] for entry in session["unloaded"]) + len(session["unexplained"])
    if listed != session["unannotated"] + session["partial"]:
        faults.append(f"{name}: {session['unannotated'] + session['partial']} drivers without full parasitics, "
                      f"but {listed} accounted for")
    for driver in session["unexplained"]:
        faults.append(f"{name}: {driver['driver']} ({driver['pin']}) has no parasitics, {driver['reason']}")
    for note in session["sdc_notes"]:
        faults.append(f"{name} {note['mode']}: the constraints gave {note['text']}")
    for entry in session["mapped"]:
        if entry["endpoints"] == 0:
            faults.append(f"{name} {entry['mode']}: {entry['command']} through {entry['first']} and "
                          f"{entry['pins'] - 1} more partition pins reaches no endpoint")
    return faults


def driver_table(sessions):
    """Drivers without parasitics whose nets have no load, by level and cell pin, as counted at every corner."""
    rows = {}
    for session in sessions:
        for entry in session["unloaded"]:
            rows.setdefault((entry["region"], entry["pin"]), set()).add(entry["count"])
    lines = [[region, pin, "/".join(str(value) for value in sorted(counts))] for (region, pin), counts in sorted(rows.items())]
    return table(["level", "cell/pin", "drivers"], lines) if lines else ""


def table(headings, rows):
    """A simple reStructuredText table."""
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(str(h)), *(len(row[i]) for row in cells)) if cells else len(str(h))
              for i, h in enumerate(headings)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(h).ljust(w) for h, w in zip(headings, widths)).rstrip(), rule]
    for row in cells:
        lines.append(" ".join(value.ljust(w) for value, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def ps(value):
    return "n/a" if value is None else f"{value:+.1f}"


def write_json(path, figures):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        json.dump(figures, handle, indent=2)
        handle.write("\n")
