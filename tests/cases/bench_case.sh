# Shared by the bench's failing cases, which source this file.

# Runs one case's simulation and counts it. The run must fail, and its first
# ERROR line must hold the expected text.
# Usage: judge_bench_case NAME FILE_LIST ARGUMENTS LOG EXPECTED
judge_bench_case() {
    local name=$1 list=$2 args=$3 log=$4 expected=$5 status first
    # shellcheck disable=SC2086
    ${SIMULATE//FILE_LIST/$list} $args +period_ns=1.0 > "$log" 2>&1
    status=$?
    first=$(grep -m1 '^ERROR' "$log")
    if [ "$status" -eq 0 ] && [ "$(grep -v '^$' "$log" | tail -n 1)" = "BENCH PASS" ]; then
        echo "FAIL $name (the run passed)"
        failed=$((failed + 1))
    elif [[ -n "$first" && "$first" == *"$expected"* ]]; then
        echo "PASS $name (fails with: $first)"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $status, wanted a first failure with: $expected)"
        if [ -n "$first" ]; then echo "    $first"; else tail -n 3 "$log" | sed 's/^/    /'; fi
        failed=$((failed + 1))
    fi
}

# Writes the simulator's file list of one case: the models in tb/models, the
# design's files with FILE swapped for COPY if given, and the bench's files.
# DESIGN_JSON must list RUN among its runs.
# Usage: write_bench_list DESIGN_JSON LIST RUN [FILE COPY]
write_bench_list() {
    python3 - "$@" <<'PYTHON'
import glob
import json
import sys

design_path, listing, run = sys.argv[1:4]
swap = dict([sys.argv[4:6]]) if len(sys.argv) > 4 else {}
design = json.load(open(design_path))
if run not in design["bench"]["plusargs"]:
    sys.exit(f"{run} is not a run of {design_path}")
for path in swap:
    if path not in design["files"]:
        sys.exit(f"{path} is not a file of {design_path}")
files = sorted(glob.glob("tb/models/*.sv"))
files += [swap.get(name, name) for name in design["files"]]
files += design["bench"]["files"]
open(listing, "w").write("\n".join(files) + "\n")
PYTHON
}

# Applies a case's patches to a copy of the checkout's sources, and counts
# the case as failed where they don't apply.
# Usage: apply_case_patches NAME COPY LOG PATCH...
apply_case_patches() {
    local name=$1 copy=$2 log=$3
    shift 3
    if ! python3 scripts/eco_source.py --output "$copy" --stamp "$copy/applied" "$@" > "$log" 2>&1; then
        echo "FAIL $name (the patches do not apply)"
        tail -n 3 "$log" | sed 's/^/    /'
        failed=$((failed + 1))
        return 1
    fi
}

# Counts a case as failed where its file list could not be written.
# Usage: list_failed NAME LOG
list_failed() {
    echo "FAIL $1 (the file list could not be written)"
    sed 's/^/    /' "$2"
    failed=$((failed + 1))
}
