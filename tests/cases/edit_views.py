#!/usr/bin/env python3
"""Damages a copy of the top's views for a failure case of check_handoff.py.

  liberty FILE PIN TIMING_TYPE DELTA   adds DELTA ps to every value of the
                                       pin's timing group of that type
  lef FILE PIN DX DY                   moves the pin's shapes by DX, DY um
"""

import re
import sys


def shift_liberty(path, pin, kind, delta):
    text = open(path).read()
    start = re.search(rf'pin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{', text)
    if not start:
        sys.exit(f"edit_views: no pin {pin} in {path}")
    at = text.index(f"timing_type : {kind};", start.end())
    end = text.index("timing()", at) if "timing()" in text[at:at + 20000] else at + 20000
    block = re.sub(r'values\s*\(([^;]*)\);', lambda m: "values(" + re.sub(
        r"-?\d+(\.\d+)?", lambda n: f"{float(n.group(0)) + delta:g}", m.group(1)) + ");", text[at:end], count=2)
    open(path, "w").write(text[:at] + block + text[end:])


def move_lef(path, pin, dx, dy):
    lines = open(path).read().splitlines()
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        if re.match(rf"^\s*PIN\s+{re.escape(pin)}\s*$", line):
            inside = True
        elif inside and re.match(rf"^\s*END\s+{re.escape(pin)}\s*$", line):
            break
        elif inside and (match := re.match(r"^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$", line)):
            x0, y0, x1, y1 = (float(value) for value in match.groups()[1:5])
            lines[index] = f"{match.group(1)}{x0 + dx:g} {y0 + dy:g} {x1 + dx:g} {y1 + dy:g}{match.group(6)}"
            moved += 1
    if not moved:
        sys.exit(f"edit_views: no shapes of pin {pin} in {path}")
    open(path, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "liberty":
        shift_liberty(sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5]))
    elif len(sys.argv) == 6 and sys.argv[1] == "lef":
        move_lef(sys.argv[2], sys.argv[3], float(sys.argv[4]), float(sys.argv[5]))
    else:
        sys.exit(__doc__)
