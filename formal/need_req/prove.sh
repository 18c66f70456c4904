#!/bin/bash
# Proves a changed copy of cfg_dec equal to the decoder at its outputs in the top, or shows where it differs.
# Usage: prove.sh WORK_DIR REPLACE_FILE PASS|FAIL|NO_ENV_FLOPS [NAME=VALUE ...]
# Environment: CHANNELS (0 1 2 3), PROVE_TIMEOUT_S (1800)
set -euo pipefail

source "$(dirname "$0")/../survivor_proof.sh"
proof_start need_req 1800 "$@"
shift 3
channels=${CHANNELS:-0 1 2 3}
plant cfg_dec rtl/top/cfg_dec.sv

# FACTS=0 drops the reset facts from the check, so that only a difference
# at the decoder's outputs fails it
facts=1
settings=()
for setting in "$@"; do
    case $setting in
        FACTS=*) facts=${setting#FACTS=} ;;
        *) settings+=("$setting") ;;
    esac
done
proof_settings "${settings[@]}"

# the top's RTL with the replay stores left out, then the cell models
design_files design.json rtl/sram/
files+=("$root/tb/models/asap7_cells.sv" "$here/replay_ram_boxes.sv" "$work/cfg_dec_under_test.sv"
    "$here/need_req_env.sv" "$here/need_req_check.sv" "$here/need_req_proof.sv")

# One proof for each channel. PASS needs every channel to pass, FAIL needs
# one channel to show a difference.
# The replay stores are dropped, and their
# outputs and the top's inputs are free in every step. The decoder's inputs
# from the write port, the replay controller and the read sequencing are cut
# free too, which only adds behaviour.
outcome=PASS
for channel in $channels; do
    job=$work/channel$channel
    mkdir -p "$job"
    c=$channel
    cat > "$job/bind.sv" <<BIND
bind lanecodec need_req_check #(.FACTS ($facts)) u_check$c (
$(for port in clk rst_n take_lane_offset take_err_latency take_retry_limit offer_retry_limit port_value \
    in_lane_offset in_data \
    cfg_lane_offset cfg_req cfg_ack rx_in_reset replay_idle err_latency err_latency_load retry_limit \
    cfg_hold rx_back restart_done; do echo "    .$port (u_cfg_dec$c.$port),"; done)
    .rx_clk (rx_clk$c), .rx_rst_n (rx_rst${c}_n),
    .r0 (u_rx_cap$c.u_rx_reset_sync.stage1), .r1 (u_rx_cap$c.u_rx_reset_sync.stage2),
    .t0 (u_rx_cap$c.u_rx_reset_dfi_sync.stage1), .t1 (u_rx_cap$c.u_rx_reset_dfi_sync.stage2),
    .s1 (u_chan$c.u_rx_eb.rx_in_reset_sync), .halted (u_chan$c.u_rx_eb.dfi_halted)
);
BIND
    write_sby "$job/need_req.sby" need_req_proof 4 "${files[@]}" "$job/bind.sv"
    cat >> "$job/need_req.sby" <<SBY
delete t:replay_data_ram t:replay_tag_ram
cutpoint $(printf "w:u_top.u_cfg_dec$channel.%s " take_lane_offset take_err_latency take_retry_limit offer_retry_limit \
    in_lane_offset in_data replay_idle restart_done)
setundef -undriven -anyseq
opt_clean
SBY

    run_sby "$job" need_req
    echo "need_req: $label: channel $channel: $result, $seconds s, $env_flops environment flops"

    # A failure counts as a difference only where the trace shows one at
    # the decoder's outputs, and otherwise a reset fact failed.
    case $result in
        PASS) ;;
        FAIL)
            if python3 "$here/trace_outputs.py" "$job/need_req/engine_0/trace.vcd" --scope "u_check$c"; then
                outcome=FAIL
                [ "$expected" = FAIL ] && break
            else
                echo "  no difference at the decoder's outputs in the trace"
                outcome="no answer"
            fi
            ;;
        NO_ENV_FLOPS) outcome=NO_ENV_FLOPS; break ;;
        *) outcome="no answer" ;;
    esac
done

proof_end "$outcome"
