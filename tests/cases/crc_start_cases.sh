#!/bin/bash
# Runs an extra bench of a sign-off configuration on the checkout's sources with a case's ECO patches; each run must fail with its case's line.
# Usage: crc_start_cases.sh WORK_DIR CASE_DIR...   (SIMULATE holds the simulator's command, FILE_LIST for the list and TOP for the bench)
set -u

here=$(cd "$(dirname "$0")" && pwd)
# shellcheck source=bench_case.sh
source "$here/bench_case.sh"
root=$(cd "$here/../.." && pwd)
work=$1
shift
: "${SIMULATE:?SIMULATE must hold the simulator command}"
simulate_top=$SIMULATE
cases=("$@")
cd "$root"
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

if [ ${#cases[@]} -eq 0 ]; then
    echo "FAIL no case given"
    echo "0 passed, 1 failed"
    exit 1
fi

# Writes the file list of one extra bench: the models in tb/models, the
# files of the configuration's design and the bench's files, each taken from
# the patched copy where the copy has it.
# Usage: write_extra_bench_list CONFIG TOP COPY LIST RUN
write_extra_bench_list() {
    python3 - "$@" <<'PYTHON'
import glob
import json
import os
import sys
import tomllib

config_path, top, copy, listing, run = sys.argv[1:6]


def local(path):
    copied = os.path.join(copy, path)
    return copied if os.path.exists(copied) else path


config = tomllib.load(open(config_path, "rb"))
benches = [bench for bench in config.get("extra_bench", []) if bench["top"] == top]
if len(benches) != 1:
    sys.exit(f"{config_path} has {len(benches)} extra benches with the top {top}, not one")
bench = benches[0]
if run not in bench["plusargs"]:
    sys.exit(f"{run} is not a run of {top} in {config_path}")
design = json.load(open(local(config["design"])))
files = sorted(glob.glob("tb/models/*.sv"))
files += [local(name) for name in design["files"]]
files += [local(name) for name in bench["files"]]
for name in files:
    if not os.path.exists(name):
        sys.exit(f"{name} does not exist")
open(listing, "w").write("\n".join(files) + "\n")
PYTHON
}

for case in "${cases[@]}"; do
    name=$(basename "$case")
    missing=""
    for item in patches.txt run.txt expected.txt bench.txt; do
        [ -s "$case/$item" ] || missing="$missing $item"
    done
    if [ -n "$missing" ]; then
        echo "FAIL $name (missing or empty:$missing)"
        failed=$((failed + 1))
        continue
    fi
    args=$(cat "$case/run.txt")
    expected=$(cat "$case/expected.txt")
    read -r -a patches < "$case/patches.txt"
    read -r config top < "$case/bench.txt"
    copy=$work/$name/src
    list=$work/$name/bench.f
    log=$work/$name/sim.log
    mkdir -p "$work/$name"

    # the checkout's sources with the case's patches
    apply_case_patches "$name" "$copy" "$work/$name/source.log" "${patches[@]}" || continue
    if ! write_extra_bench_list "$config" "$top" "$copy" "$list" "$args" > "$work/$name/list.log" 2>&1; then
        list_failed "$name" "$work/$name/list.log"
        continue
    fi

    SIMULATE=${simulate_top//TOP/$top} judge_bench_case "$name" "$list" "$args" "$log" "$expected"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
