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


HEADER_FIELDS = {"corner": 2, "propagated": 2, "unannotated": 2, "copies": 2, "view": 4, "link_note": 2, "sdc_note": 3}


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
    found = {"views": [], "sdc_notes": [], "link_notes": []}
    for fields in records:
        kind = fields[0]
        if kind == "view":
            found["views"].append({"level": fields[1], "stage": fields[2], "parasitics": fields[3]})
        elif kind == "link_note":
            found["link_notes"].append(fields[1])
        elif kind == "sdc_note":
            found["sdc_notes"].append({"mode": fields[1], "text": fields[2]})
        elif kind in ("corner", "propagated", "unannotated", "copies"):
            found[kind] = fields[1]
    for key in ("corner", "propagated", "copies"):
        if key not in found:
            raise Missing(f"the records have no {key} line")
    found["propagated"] = found["propagated"] == "1"
    found["copies"] = found["copies"].split()
    found["unannotated"] = int(found.get("unannotated", 0))
    return found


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
