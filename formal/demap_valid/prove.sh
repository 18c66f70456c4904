#!/bin/bash
# Proves that a changed rx_demap gives the partition's buffer the same writes as the RTL, or shows where it differs.
# Usage: prove.sh WORK_DIR REPLACE_FILE PASS|FAIL [NAME=VALUE ...]
# Environment: PROVE_TIMEOUT_S (600)
set -euo pipefail

work=$1
replace=$2
expected=$3
shift 3
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
timeout_s=${PROVE_TIMEOUT_S:-600}

case $expected in
    PASS|FAIL) ;;
    *) echo "prove.sh: EXPECTED must be PASS or FAIL, not '$expected'"; exit 2 ;;
esac

rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
label=$(basename "$work")

python3 "$here/plant_mutant.py" "$root/rtl/chan/rx_demap.sv" "$replace" "$work/rx_demap_under_test.sv"

files=()
for file in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    "$root/designs/lanecodec_chan.json"); do
    files+=("$root/$file")
done
files+=("$root/tb/models/asap7_cells.sv" "$work/rx_demap_under_test.sv" "$root/formal/need_req/need_req_env.sv"
    "$here/demap_valid_check.sv" "$here/demap_valid_proof.sv")

parameters=()
for setting in "$@"; do
    parameters+=(-G "$setting")
done

# The environment's flops take the global clock, and every other clock
# becomes logic of it. The reader flattens the design, so opt_clean must
# first merge the environment's gclk into the top's. Without it the
# selection missed the environment, whose flops then waited for edges of a
# free gclk, and no reset was ever released. The count stops that for good.
cat > "$work/demap_valid.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc pdr -l

[script]
read_slang ${files[*]} ${parameters[*]} --top demap_valid_proof
hierarchy -top demap_valid_proof
proc
opt_clean
select -set env_flops w:gclk %co:+[CLK] t:\$dff %i
select -assert-min 7 @env_flops
formalff -clk2ff @env_flops
setundef -undriven -anyseq
opt_clean
SBY

start=$(date +%s)
status=0
(cd "$work" && timeout "$timeout_s" sby -f demap_valid.sby > sby.log 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))

result=$(awk 'NR == 1 { print $1 }' "$work/demap_valid/status" 2>/dev/null || true)
case $result in
    PASS|FAIL) ;;
    *) result="no answer (exit $status)" ;;
esac
echo "demap_valid: $label: $result, $seconds s"

if [ "$result" = "$expected" ]; then
    echo "demap_valid: $label: $result, as expected"
    exit 0
fi
echo "demap_valid: $label: not the expected $expected (see $work)"
exit 1
