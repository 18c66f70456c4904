#!/usr/bin/env python3
"""Patched sources of an ECO, in a copy under the build folder.

The released RTL, bench, design.json and the partition's design file in
designs/ are copied as they stand into OUTPUT, and the ECO's patches are
applied to the copy in name order. The copy's design files then name its
own files, relative to the project's root, so that the sign-off command and the bench read the patched design
while rtl/ and tb/ keep the release.

A patch that does not apply cleanly, or that touches a file outside the
copied folders, stops the step.
"""

import argparse
import json
import os
import shutil
import subprocess
import sys

COPIED = ("rtl", "tb", "designs", "design.json")


def patched_paths(patch):
    """Files that a unified diff changes, from its +++ lines."""
    paths = []
    with open(patch) as handle:
        for line in handle:
            if line.startswith("+++ "):
                path = line[4:].split("\t")[0].strip()
                if path.startswith("b/"):
                    path = path[2:]
                paths.append(path)
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--output", required=True, help="folder of the copy, emptied first")
    parser.add_argument("--stamp", required=True, help="file written when the copy is complete")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    root = os.getcwd()
    output = os.path.normpath(args.output)
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    shutil.rmtree(output, ignore_errors=True)
    os.makedirs(output)
    for item in COPIED:
        if os.path.isdir(item):
            shutil.copytree(item, os.path.join(output, item))
        else:
            shutil.copy2(item, os.path.join(output, item))

    for patch in sorted(args.patches):
        for path in patched_paths(patch):
            if path.split("/")[0] not in COPIED:
                sys.exit(f"eco: {patch} changes {path}, outside {', '.join(COPIED)}")
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", output,
                                 "-i", os.path.join(root, patch)], capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            sys.stderr.write(result.stderr)
            sys.exit(f"eco: {patch} does not apply cleanly to the release's sources")
        print(f"eco: applied {patch}")

    # the copy's design files name the copy's files
    def local(path):
        copied = os.path.join(output, path)
        if path.split("/")[0] in COPIED and os.path.exists(copied):
            return copied
        if not os.path.exists(path):
            sys.exit(f"eco: a design file names {path}, which is neither in the copy nor in the project")
        return path

    design_paths = [os.path.join(output, "design.json")]
    design_paths += sorted(os.path.join(output, "designs", name) for name in os.listdir(os.path.join(output, "designs"))
                           if name.endswith(".json"))
    for design_path in design_paths:
        with open(design_path) as handle:
            design = json.load(handle)
        design["files"] = [local(path) for path in design["files"]]
        design["bench"]["files"] = [local(path) for path in design["bench"]["files"]]
        design["bench"]["data"] = [local(path) for path in design["bench"]["data"]]
        if design.get("model"):
            design["model"] = local(design["model"])
        with open(design_path, "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")

    with open(args.stamp, "w") as handle:
        handle.write("".join(f"{patch}\n" for patch in sorted(args.patches)))

    # the copy is as new as its stamp, so that make takes it as made
    stamp_time = os.stat(args.stamp).st_mtime_ns
    for folder, _, files in os.walk(output):
        for name in files:
            os.utime(os.path.join(folder, name), ns=(stamp_time, stamp_time))


if __name__ == "__main__":
    main()
