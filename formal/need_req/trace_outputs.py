#!/usr/bin/env python3
"""Name the decoder outputs on which the copy differs at the end of a trace.

Exits 1 when every output agrees there, or when the trace lacks a signal.
"""

import argparse
import sys

# decoder output: the copy's
COPIES = {
    "cfg_lane_offset": "copy_lane_offset",
    "cfg_req": "copy_req",
    "err_latency": "copy_err_latency",
    "err_latency_load": "copy_err_latency_load",
    "retry_limit": "copy_retry_limit",
    "cfg_hold": "copy_hold",
    "rx_back": "copy_rx_back",
}
OUTPUTS = list(COPIES)


def read_last_values(path, scope, names):
    codes = {}
    values = {}
    stack = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var" and stack and stack[-1] == scope and words[4] in names:
                codes.setdefault(words[3], []).append(words[4])
            elif words[0][0] == "b" and len(words) == 2:
                for name in codes.get(words[1], []):
                    values[name] = int(words[0][1:].replace("x", "0"), 2)
            elif words[0][0] in "01" and len(words) == 1:
                for name in codes.get(words[0][1:], []):
                    values[name] = int(words[0][0])
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace")
    parser.add_argument("--scope", required=True, help="instance name of the check, such as u_check0")
    args = parser.parse_args()

    names = set(OUTPUTS) | set(COPIES.values())
    values = read_last_values(args.trace, args.scope, names)
    missing = sorted(names - set(values))
    if missing:
        sys.exit(f"trace_outputs: {args.trace} lacks {', '.join(missing)} in {args.scope}")

    differ = [name for name in OUTPUTS if values[name] != values[COPIES[name]]]
    if not differ:
        print(f"trace_outputs: every output agrees at the end of {args.trace}")
        sys.exit(1)
    for name in differ:
        print(f"  {name}: decoder {values[name]}, copy {values[COPIES[name]]} at the end of the trace")


if __name__ == "__main__":
    main()
