#!/bin/bash
# The hand-off check on a small hand-written fixture, which needs no layout:
# it must pass as written, fail on each view case of handoff_fixture/cases
# (an arc moved past the tolerance), and fail where the top's timing lacks
# a port that the view has.
# Usage: handoff_fixture.sh WORK_DIR
set -u

here=$(cd "$(dirname "$0")" && pwd)
fixture=$here/handoff_fixture
work=$(mkdir -p "$1" && cd "$1" && pwd)
command=(python3 "$here/../../scripts/check_handoff.py" --level lanecodec --corners tt --def "$fixture/final.def"
    --partition-liberty "$fixture/partition_{corner}.lib" --closed-layers M1 --supply-layers M9)
check() { "${command[@]}" "$@"; }

status=0
if check --timing "$fixture/timing" --views "$fixture/views" --json "$work/as_written.json" > "$work/as_written.log" 2>&1; then
    echo "PASS handoff_fixture_as_written"
else
    echo "FAIL handoff_fixture_as_written (the check failed on the fixture as written)"
    tail -n 15 "$work/as_written.log" | sed 's/^/    /'
    status=1
fi

HANDOFF_CASE_DIR=$fixture/cases "$here/handoff_cases.sh" "$work/views" "$fixture/views" "${command[@]}" --timing "$fixture/timing" \
    || status=1

# a port of the view without rows in the top's timing
mkdir -p "$work/row_missing"
grep -v $'\tdout\t' "$fixture/timing/timing_tt.tsv" > "$work/row_missing/timing_tt.tsv"
expected="tt dout: the Liberty has the pin, the top's timing has no row for it"
if ! check --timing "$work/row_missing" --views "$fixture/views" --json "$work/row_missing.json" > "$work/row_missing.log" 2>&1 \
        && grep -qF -- "$expected" "$work/row_missing.log"; then
    echo "PASS handoff_fixture_row_missing"
else
    echo "FAIL handoff_fixture_row_missing (wanted a failure with: $expected)"
    tail -n 15 "$work/row_missing.log" | sed 's/^/    /'
    status=1
fi
exit $status
