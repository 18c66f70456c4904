#!/bin/bash
# Each eco1_* case runs the ECO's bench, from its patched copy, on release
# 1.0's RTL. The run in run.txt must be one that the copy's design.json lists,
# and it must fail there and print expected.txt. SIMULATE is the simulator's
# command, with FILE_LIST standing for the file list.
# Usage: eco1_cases.sh WORK_DIR ECO_SOURCE
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"
work=$1
source=$2
: "${SIMULATE:?SIMULATE must hold the simulator command}"
mkdir -p "$work"

passed=0
failed=0

if [ ! -f "$source/applied" ]; then
    echo "FAIL no patched copy in $source (make eco-source)"
    echo "0 passed, 1 failed"
    exit 1
fi

# models, release 1.0's RTL, then the patched bench
list=$work/release_rtl.f
if ! python3 - "$source/design.json" > "$list" <<'PYTHON'
import glob
import json
import sys

release = json.load(open("design.json"))
patched = json.load(open(sys.argv[1]))
for path in sorted(glob.glob("tb/models/*.sv")) + release["files"] + patched["bench"]["files"]:
    print(path)
PYTHON
then
    echo "FAIL the file list could not be written"
    echo "0 passed, 1 failed"
    exit 1
fi

shopt -s nullglob
cases=("$here"/eco1_*/)
if [ ${#cases[@]} -eq 0 ]; then
    echo "FAIL no eco1 case under tests/cases"
    failed=$((failed + 1))
fi
for case in "${cases[@]}"; do
    name=$(basename "$case")
    args=$(cat "$case/run.txt")
    expected=$(cat "$case/expected.txt")
    log=$work/$name.log
    if ! python3 -c 'import json, sys; sys.exit(sys.argv[2] not in json.load(open(sys.argv[1]))["bench"]["plusargs"])' \
            "$source/design.json" "$args"; then
        echo "FAIL $name ($args is not a run of the ECO's bench)"
        failed=$((failed + 1))
        continue
    fi
    # shellcheck disable=SC2086
    ${SIMULATE//FILE_LIST/$list} $args +period_ns=1.0 > "$log" 2>&1
    status=$?
    if [ "$status" -eq 0 ] && [ "$(grep -v '^$' "$log" | tail -n 1)" = "BENCH PASS" ]; then
        echo "FAIL $name (the run passed on release 1.0's RTL)"
        failed=$((failed + 1))
    elif grep -qF -- "$expected" "$log"; then
        echo "PASS $name (fails with: $(grep -m1 -F -- "$expected" "$log"))"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $status, wanted a failure with: $expected)"
        grep -m 3 '^ERROR' "$log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
