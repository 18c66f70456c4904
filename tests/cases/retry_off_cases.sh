#!/bin/bash
# Runs a patched bench on the checkout's RTL; each run must fail with its case's line.
# Usage: retry_off_cases.sh WORK_DIR [CASE_DIR...]   (SIMULATE holds the simulator's command, FILE_LIST for the list)
set -u

here=$(cd "$(dirname "$0")" && pwd)
# shellcheck source=bench_case.sh
source "$here/bench_case.sh"
root=$(cd "$here/../.." && pwd)
work=$1
shift
: "${SIMULATE:?SIMULATE must hold the simulator command}"
cases=("$@")
cd "$root"
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

shopt -s nullglob
if [ ${#cases[@]} -eq 0 ]; then
    cases=("$here"/retry_off_*/)
fi
if [ ${#cases[@]} -eq 0 ]; then
    echo "FAIL no retry_off case under tests/cases"
    echo "0 passed, 1 failed"
    exit 1
fi

for case in "${cases[@]}"; do
    name=$(basename "$case")
    args=$(cat "$case/run.txt")
    expected=$(cat "$case/expected.txt")
    read -r -a patches < "$case/patches.txt"
    copy=$work/$name/src
    list=$work/$name/bench.f
    log=$work/$name/sim.log
    mkdir -p "$work/$name"

    # the checkout's sources with the case's patches
    apply_case_patches "$name" "$copy" "$work/$name/source.log" "${patches[@]}" || continue
    if ! write_bench_list "$copy/design.json" "$list" "$args" > "$work/$name/list.log" 2>&1; then
        list_failed "$name" "$work/$name/list.log"
        continue
    fi

    judge_bench_case "$name" "$list" "$args" "$log" "$expected"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
