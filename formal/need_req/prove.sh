#!/bin/bash
# Proves a changed copy of cfg_dec equal to the decoder at its outputs in the top, or shows where it differs.
# Usage: prove.sh WORK_DIR REPLACE_FILE PASS|FAIL [NAME=VALUE ...]
# Environment: CHANNELS (0 1 2 3), PROVE_TIMEOUT_S (1800)
set -euo pipefail

work=$1
replace=$2
expected=$3
shift 3
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
channels=${CHANNELS:-0 1 2 3}
timeout_s=${PROVE_TIMEOUT_S:-1800}

case $expected in
    PASS|FAIL) ;;
    *) echo "prove.sh: EXPECTED must be PASS or FAIL, not '$expected'"; exit 2 ;;
esac

rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
label=$(basename "$work")

python3 "$here/plant_mutant.py" "$root/rtl/top/cfg_dec.sv" "$replace" "$work/cfg_dec_under_test.sv"

# the top's RTL with the replay stores left out, then the cell models
files=()
for file in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json"); do
    case $file in rtl/sram/*) ;; *) files+=("$root/$file") ;; esac
done
files+=("$root/tb/models/asap7_cells.sv" "$here/replay_ram_boxes.sv" "$work/cfg_dec_under_test.sv"
    "$here/need_req_env.sv" "$here/need_req_check.sv" "$here/need_req_proof.sv")

# FACTS=0 drops the reset facts from the check, so that only a difference
# at the decoder's outputs fails it
parameters=()
facts=1
for setting in "$@"; do
    case $setting in
        FACTS=*) facts=${setting#FACTS=} ;;
        *) parameters+=(-G "$setting") ;;
    esac
done

# One proof for each channel. PASS needs every channel to pass, FAIL needs
# one channel to show a difference.
# sby runs PDR with -l, and a second -l turns that schedule off again: on one
# assertion it only cuts the search into time slices, which made a proof of
# 50 s take 6 minutes.
# The environment's flops take the global clock. The replay stores are
# dropped, and their outputs and the top's inputs are free in every step. The
# decoder's inputs from the write port, the replay controller and the read
# sequencing are cut free too, which only adds behaviour.
failed=0
unknown=0
for channel in $channels; do
    job=$work/channel$channel
    mkdir -p "$job"
    c=$channel
    cat > "$job/bind.sv" <<BIND
bind lanecodec need_req_check #(.FACTS ($facts)) u_check$c (
$(for port in clk rst_n take_lane_offset take_err_latency take_retry_limit port_value in_lane_offset in_data \
    cfg_lane_offset cfg_req cfg_ack rx_in_reset replay_idle err_latency err_latency_load retry_limit \
    cfg_hold rx_back restart_done; do echo "    .$port (u_cfg_dec$c.$port),"; done)
    .rx_clk (rx_clk$c), .rx_rst_n (rx_rst${c}_n),
    .r0 (u_rx_cap$c.u_rx_reset_sync.stage1), .r1 (u_rx_cap$c.u_rx_reset_sync.stage2),
    .t0 (u_rx_cap$c.u_rx_reset_dfi_sync.stage1), .t1 (u_rx_cap$c.u_rx_reset_dfi_sync.stage2),
    .s1 (u_chan$c.u_rx_eb.rx_in_reset_sync), .halted (u_chan$c.u_rx_eb.dfi_halted)
);
BIND
    cat > "$job/need_req.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc pdr -l

[script]
read_slang ${files[*]} $job/bind.sv ${parameters[*]} --top need_req_proof
hierarchy -top need_req_proof
proc
select -set env_flops w:gclk %co:+[CLK] t:\$dff %i
formalff -clk2ff @env_flops
delete t:replay_data_ram t:replay_tag_ram
cutpoint $(printf "w:u_top.u_cfg_dec$channel.%s " take_lane_offset take_err_latency take_retry_limit in_lane_offset in_data replay_idle restart_done)
setundef -undriven -anyseq
opt_clean
SBY

    start=$(date +%s)
    status=0
    (cd "$job" && timeout "$timeout_s" sby -f need_req.sby > sby.log 2>&1) || status=$?
    seconds=$(( $(date +%s) - start ))

    result=$(awk 'NR == 1 { print $1 }' "$job/need_req/status" 2>/dev/null || true)
    case $result in
        PASS|FAIL) ;;
        *) result="no answer (exit $status)"; unknown=1 ;;
    esac
    echo "need_req: $label: channel $channel: $result, $seconds s"

    # A failure counts as a difference only where the trace shows one at
    # the decoder's outputs, and otherwise a reset fact failed.
    if [ "$result" = FAIL ]; then
        if python3 "$here/trace_outputs.py" "$job/need_req/engine_0/trace.vcd" --scope "u_check$c"; then
            failed=1
            [ "$expected" = FAIL ] && break
        else
            echo "  no difference at the decoder's outputs in the trace"
            unknown=1
        fi
    fi
done

if [ "$expected" = PASS ] && [ $failed -eq 0 ] && [ $unknown -eq 0 ]; then
    echo "need_req: $label: PASS on every channel, as expected"
    exit 0
fi
if [ "$expected" = FAIL ] && [ $failed -eq 1 ]; then
    echo "need_req: $label: FAIL, as expected"
    exit 0
fi
echo "need_req: $label: not the expected $expected (see $work)"
exit 1
