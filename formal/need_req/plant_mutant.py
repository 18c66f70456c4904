#!/usr/bin/env python3
"""Copy cfg_dec as cfg_dec_under_test, with one line replaced.

The replacement file holds the line as written in the RTL and then the line
that takes its place. Surrounding spaces don't count.
"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("replace")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.replace) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != 2:
        sys.exit(f"plant_mutant: {args.replace} must hold two lines, the old one and the new one")
    old, new = lines

    with open(args.source) as handle:
        source = handle.read().split("\n")

    found = [index for index, line in enumerate(source) if line.strip() == old]
    if len(found) != 1:
        sys.exit(f"plant_mutant: '{old}' is in {args.source} {len(found)} times, not once")
    heads = [index for index, line in enumerate(source) if line.strip() == "module cfg_dec ("]
    if len(heads) != 1:
        sys.exit(f"plant_mutant: {args.source} must declare cfg_dec once")

    indent = source[found[0]][: len(source[found[0]]) - len(source[found[0]].lstrip())]
    source[found[0]] = indent + new
    source[heads[0]] = "module cfg_dec_under_test ("

    with open(args.output, "w") as handle:
        handle.write("\n".join(source))


if __name__ == "__main__":
    main()
