#!/bin/bash
# The bench must pass from every random start state in runs.txt, and fail on
# each random_start case (a copy of file.txt with the first line of
# replace.txt replaced by its second) with its expected.txt. SIMULATE is the simulator's command, with FILE_LIST
# and START standing for the file list and the start state's seed.
# Usage: run_random_start.sh WORK_DIR RUNS MODELS RTL_FILES
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"
work=$1
runs=$2
models=$3
rtl=$4
bench="tb/lanecodec_ref_pkg.sv tb/lanecodec_tb.sv"
: "${SIMULATE:?SIMULATE must hold the simulator command}"
mkdir -p "$work"

passed=0
failed=0

simulate() {
    local list=$1 start=$2 log=$3
    shift 3
    local command=${SIMULATE//FILE_LIST/$list}
    # shellcheck disable=SC2086
    ${command//START/$start} "$@" +period_ns=1.0 > "$log" 2>&1
}

bench_passed() {
    local status=$1 log=$2
    [ "$status" -eq 0 ] && [ "$(grep -v '^$' "$log" | tail -n 1)" = "BENCH PASS" ] \
        && ! grep -q '^ERROR\|BENCH FAIL' "$log"
}

printf '%s\n' $models $rtl $bench > "$work/rtl.f"

# every run must pass
count=0
while read -r start args; do
    case $start in ''|'#'*) continue ;; esac
    count=$((count + 1))
    name="start=$start,$(echo "$args" | tr -d '+' | tr ' ' ',')"
    log=$work/$name.log
    # shellcheck disable=SC2086
    simulate "$work/rtl.f" "$start" "$log" $args
    status=$?
    if bench_passed $status "$log"; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $status)"
        grep -m 5 -A 1 '^ERROR' "$log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done < "$runs"
if [ $count -eq 0 ]; then
    echo "FAIL no run in $runs"
    failed=$((failed + 1))
fi

# each case must fail from its own start state
shopt -s nullglob
cases=("$root"/tests/cases/random_start_*/)
if [ ${#cases[@]} -eq 0 ]; then
    echo "FAIL no random_start case under tests/cases"
    failed=$((failed + 1))
fi
for case in "${cases[@]}"; do
    name=$(basename "$case")
    file=$(cat "$case/file.txt")
    copy=$work/$name/$(basename "$file")
    mkdir -p "$work/$name"
    old_line=$(sed -n 1p "$case/replace.txt")
    new_line=$(sed -n 2p "$case/replace.txt")
    OLD=$old_line NEW=$new_line awk '$0 == ENVIRON["OLD"] { print ENVIRON["NEW"]; next } { print }' "$file" > "$copy"
    if cmp -s "$file" "$copy"; then
        echo "FAIL $name (no line of $file replaced)"
        failed=$((failed + 1))
        continue
    fi
    sources=""
    for source in $models $rtl $bench; do
        [ "$source" = "$file" ] && source=$copy
        sources="$sources $source"
    done
    printf '%s\n' $sources > "$work/$name/rtl.f"
    read -r start args < "$case/run.txt"
    # shellcheck disable=SC2086
    simulate "$work/$name/rtl.f" "$start" "$work/$name/sim.log" $args
    status=$?
    expected=$(cat "$case/expected.txt")
    if ! bench_passed $status "$work/$name/sim.log" && grep -qF -- "$expected" "$work/$name/sim.log"; then
        echo "PASS $name (fails with: $(grep -m1 -F -- "$expected" "$work/$name/sim.log" | sed 's/^ *//'))"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $status, wanted a failure with: $expected)"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
