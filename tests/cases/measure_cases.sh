#!/bin/bash
# Each measure_* case runs the make command of its command.txt, which must
# fail and print its expected.txt. A case may also hold bad constraints for
# a flat session, or the records of one for a *-report target to read.
# Usage: measure_cases.sh WORK_DIR
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$(mkdir -p "$1" && cd "$1" && pwd)
makefile=${MEASURE_MAKEFILE:-Makefile}

passed=0
failed=0
for case in "$here"/${MEASURE_CASES:-measure_*}/; do
    name=$(basename "$case")
    read -r -a arguments < "$case/command.txt"
    expected=$(cat "$case/expected.txt")
    log=$work/$name.log
    make -C "$root" -f "$makefile" --no-print-directory "${arguments[@]}" MEASURE="$work/$name" > "$log" 2>&1
    status=$?
    if [ $status -ne 0 ] && grep -qF -- "$expected" "$log"; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $status, wanted a failure with: $expected)"
        tail -n 15 "$log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
