#!/bin/bash
# Runs the bench on copies of the RTL with one line changed; each run must fail with its case's line.
# Usage: retry_limit_cases.sh WORK_DIR   (SIMULATE holds the simulator's command, FILE_LIST for the list)
set -u

here=$(cd "$(dirname "$0")" && pwd)
# shellcheck source=bench_case.sh
source "$here/bench_case.sh"
root=$(cd "$here/../.." && pwd)
cd "$root"
work=$1
: "${SIMULATE:?SIMULATE must hold the simulator command}"
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

shopt -s nullglob
cases=("$here"/retry_limit_*/)
if [ ${#cases[@]} -eq 0 ]; then
    echo "FAIL no retry_limit case under tests/cases"
    echo "0 passed, 1 failed"
    exit 1
fi

for case in "${cases[@]}"; do
    name=$(basename "$case")
    file=$(cat "$case/file.txt")
    args=$(cat "$case/run.txt")
    expected=$(cat "$case/expected.txt")
    mkdir -p "$work/$name"
    copy=$work/$name/$(basename "$file")
    list=$work/$name/bench.f
    log=$work/$name/sim.log

    # the copy with its one line replaced, in the file list in place of the original
    if ! python3 - "$file" "$case/replace.txt" "$copy" <<'PYTHON' > "$work/$name/list.log" 2>&1
import sys

path, replace, copy = sys.argv[1:]
old, new = [line.strip() for line in open(replace) if line.strip()]
lines = open(path).read().split("\n")
found = [index for index, line in enumerate(lines) if line.strip() == old]
if len(found) != 1:
    sys.exit(f"'{old}' is in {path} {len(found)} times, not once")
line = lines[found[0]]
lines[found[0]] = line[: len(line) - len(line.lstrip())] + new
open(copy, "w").write("\n".join(lines))
PYTHON
    then
        echo "FAIL $name (the copy could not be written)"
        sed 's/^/    /' "$work/$name/list.log"
        failed=$((failed + 1))
        continue
    fi
    if ! write_bench_list design.json "$list" "$args" "$file" "$copy" > "$work/$name/list.log" 2>&1; then
        echo "FAIL $name (the file list could not be written)"
        sed 's/^/    /' "$work/$name/list.log"
        failed=$((failed + 1))
        continue
    fi

    judge_bench_case "$name" "$list" "$args" "$log" "$expected"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
