#!/bin/bash
# The reset X check must pass on the RTL and the netlists, and fail on each
# xcheck case (a copy of file.txt without the line in delete.txt) with its
# expected.txt. SIMULATE is the simulator's command, FILE_LIST in it standing
# for the file list.
# Usage: run_xcheck.sh WORK_DIR CELL_MODELS SRAM_MODELS RTL_FILES PARTITION_NETLIST TOP_NETLIST
# REFERENCE names the reference model, the bench's own by default (an ECO's
# patched copy in ECO mode).
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"
work=$1
cells=$2
srams=$3
rtl=$4
partition=$5
top=$6
bench="${REFERENCE:-tb/lanecodec_ref_pkg.sv} tests/xcheck/xcheck_tb.sv"
: "${SIMULATE:?SIMULATE must hold the simulator command}"
mkdir -p "$work"

passed=0
failed=0

simulate() {
    local list=$1 log=$2
    ${SIMULATE//FILE_LIST/$list} > "$log" 2>&1
}

# the RTL and the netlists must pass
for run in rtl netlist; do
    if [ $run = rtl ]; then
        sources="$cells $srams $rtl $bench"
    else
        sources="$cells $srams $partition $top $bench"
    fi
    printf '%s\n' $sources > "$work/$run.f"
    start=$(date +%s)
    simulate "$work/$run.f" "$work/$run.log"
    status=$?
    seconds=$(( $(date +%s) - start ))
    if [ $status -eq 0 ] && grep -qx 'XCHECK PASS' "$work/$run.log"; then
        echo "PASS $run ($(grep -m1 'control samples' "$work/$run.log"), $seconds s)"
        passed=$((passed + 1))
    else
        echo "FAIL $run (exit $status)"
        grep -m 10 '^ERROR' "$work/$run.log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done

# each case must fail
for case in "$root"/tests/cases/xcheck_*/; do
    name=$(basename "$case")
    file=$(cat "$case/file.txt")
    copy=$work/$name/$(basename "$file")
    mkdir -p "$work/$name"
    grep -vxF -- "$(cat "$case/delete.txt")" "$file" > "$copy"
    if cmp -s "$file" "$copy"; then
        echo "FAIL $name (no line of $file deleted)"
        failed=$((failed + 1))
        continue
    fi
    sources=""
    for source in $rtl; do
        # the ECO's copy names the same file under its own folder
        case "$source" in "$file" | */"$file") source=$copy ;; esac
        sources="$sources $source"
    done
    printf '%s\n' $cells $srams $sources $bench > "$work/$name/rtl.f"
    simulate "$work/$name/rtl.f" "$work/$name/sim.log"
    status=$?
    expected=$(cat "$case/expected.txt")
    if [ $status -ne 0 ] && grep -qF -- "$expected" "$work/$name/sim.log"; then
        echo "PASS $name (fails with: $(grep -m1 -F -- "$expected" "$work/$name/sim.log"))"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $status, wanted a failure with: $expected)"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
