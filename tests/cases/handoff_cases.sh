#!/bin/bash
# Each handoff_* case damages a copy of the top's views as its edit.txt says
# (tests/cases/edit_views.py), and the check must then fail and print its
# expected.txt.
# HANDOFF_CASE_DIR names another folder of cases (the fixture's).
# Usage: handoff_cases.sh WORK_DIR VIEWS_DIR CHECK_COMMAND...
set -u

here=$(cd "$(dirname "$0")" && pwd)
work=$(mkdir -p "$1" && cd "$1" && pwd)
views=$2
shift 2

passed=0
failed=0
for case in "${HANDOFF_CASE_DIR:-$here}"/handoff_*/; do
    name=$(basename "$case")
    copy=$work/$name
    rm -rf "$copy" && mkdir -p "$copy"
    cp "$views"/*.lib "$views"/*.lef "$copy"/
    read -r -a edit < "$case/edit.txt"
    edit[1]=$copy/${edit[1]}
    expected=$(cat "$case/expected.txt")
    log=$work/$name.log
    if ! python3 "$here/edit_views.py" "${edit[@]}" > "$log" 2>&1; then
        echo "FAIL $name (the edit did not apply)"
        failed=$((failed + 1))
        continue
    fi
    "$@" --views "$copy" --json "$copy/check.json" >> "$log" 2>&1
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
[ $failed -eq 0 ] && [ $passed -gt 0 ]
