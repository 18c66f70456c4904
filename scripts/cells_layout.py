"""Masters from LEF and placed components from DEF, as much as the measurements need."""

import argparse
import re

from flat_tables import Missing

TURNED = {"W", "E", "FW", "FE"}


def layout_parser(description):
    """Arguments that every report on a level's DEF takes."""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--stage", default="")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition", required=True, help="master of the partition")
    return parser


def read_lefs(paths):
    """{master: {"class": ..., "width": um, "height": um, "pins": {pin: direction}}} and {site: (width, height)}.

    The pins are the signal pins that the LEF gives, supply pins left out.
    """
    masters, sites = {}, {}
    for path in paths:
        try:
            handle = open(path)
        except OSError:
            raise Missing(f"LEF {path} is missing")
        with handle:
            name = kind = pin = None
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "SITE" and kind == "MACRO":
                    continue  # a macro's own site, not a definition
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    name, kind, pin = words[1], words[0], None
                    if kind == "MACRO":
                        masters[name] = {"class": "", "width": 0.0, "height": 0.0, "pins": {}}
                elif name and kind == "MACRO" and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    masters[name]["pins"][pin] = ""
                elif pin and words[0] == "DIRECTION" and len(words) > 1:
                    masters[name]["pins"][pin] = words[1]
                elif pin and words[0] == "USE" and len(words) > 1 and words[1] in ("POWER", "GROUND"):
                    masters[name]["pins"].pop(pin, None)
                    pin = None
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "CLASS" and kind == "MACRO" and pin is None:
                    masters[name]["class"] = " ".join(words[1:])
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        masters[name]["width"], masters[name]["height"] = size
                    else:
                        sites[name] = size
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = kind = pin = None
    return masters, sites


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    """Units, die, rows and components of a DEF; routing and nets are skipped."""
    try:
        handle = open(path)
    except OSError:
        raise Missing(f"DEF {path} is missing")
    design = {"units": None, "die": None, "rows": [], "components": {}}
    with handle:
        section = None
        pending = ""
        for line in handle:
            text = line.strip()
            if section == "COMPONENTS":
                if text.startswith("END COMPONENTS"):
                    section = None
                    continue
                pending += " " + text
                if not text.endswith(";"):
                    continue
                statement, pending = pending.strip(), ""
                match = COMPONENT.match(statement)
                if not match:
                    continue
                name, master, rest = match.groups()
                placed = PLACEMENT.search(rest)
                design["components"][name.replace("\\", "")] = {
                    "master": master,
                    "status": placed.group(1) if placed else "UNPLACED",
                    "x": int(placed.group(2)) if placed else None,
                    "y": int(placed.group(3)) if placed else None,
                    "orient": placed.group(4) if placed else "N",
                }
                continue
            if text.startswith("COMPONENTS"):
                section = "COMPONENTS"
            elif text.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", text)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif text.startswith("ROW "):
                words = text.split()
                design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                       "count": int(words[7]), "step": int(words[11])})
            elif text.startswith(("NETS", "SPECIALNETS")) and section is None and design["components"]:
                break
    if design["units"] is None or not design["components"]:
        raise Missing(f"{path} has no units or no components")
    return design


def outline(component, master, units):
    """The placed box of a component in um, turned by its orientation."""
    width, height = master["width"], master["height"]
    if component["orient"] in TURNED:
        width, height = height, width
    x0, y0 = component["x"] / units, component["y"] / units
    return (x0, y0, x0 + width, y0 + height)
