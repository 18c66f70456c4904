#!/bin/bash
# Writes the patches that turn parts of the checkout's rtl/ back into an
# older release's, for the cases retry_off_release20, retry_off_release21,
# reset_transfer_release33 and the crc_start cases.
# Usage: tests/cases/release_patches.sh   (from the project's root)
set -euo pipefail

# Writes OUT as the edit that turns the checkout's PATHS (rtl/ by default)
# into those at COMMIT.
release_patch() {
    local commit=$1 out=$2 title=$3
    shift 3
    local paths=(rtl)
    [ $# -eq 0 ] || paths=("$@")
    mkdir -p "$(dirname "$out")"
    if git diff --quiet "$commit" -- "${paths[@]}"; then
        echo "rtl/ does not differ from $commit, so $out is not written" >&2
        exit 1
    fi
    {
        echo "$title"
        echo "Written by tests/cases/release_patches.sh; do not edit."
        git diff --no-color -R --src-prefix=b/ --dst-prefix=a/ "$commit" -- "${paths[@]}"
    } > "$out"
}

# The older releases' write sides keep the checkout's CRC, so that the run
# fails on the retry limit and not on the CRC's start.
older=(rtl ':!rtl/chan/tx_crc.sv' ':!rtl/chan/rx_crc.sv')

# release 2.0: rtl/ as released, before ECO 2, so RETRY_LIMIT 0 is refused
release_patch f531aa0 tests/cases/retry_off_release20/release20_rtl.patch \
    "Release 2.0's write side: rtl/ but the CRC as at f531aa0, before ECO 2." "${older[@]}"

# release 2.1: rtl/ as ECO 2 was folded into the sources, before the offer
release_patch 79954f8 tests/cases/retry_off_release21/release21_rtl.patch \
    "Release 2.1's write side: rtl/ but the CRC as at 79954f8, before the RETRY_LIMIT offer." "${older[@]}"

# release 3.3: the port registers cleared with the logic behind them
release_patch 7141977 tests/cases/reset_transfer_release33/release33_rtl.patch \
    "Release 3.3's port registers: the files below as at 7141977, cleared with the logic behind them." \
    rtl/top/wr_in.sv rtl/top/replay.sv rtl/top/rd_out.sv rtl/top/lanecodec.sv rtl/chan/tx_out.sv rtl/chan/lanecodec_chan.sv

# release 3.3's CRC from zero, on both sides and on the transmit side alone
release_patch 7141977 tests/cases/crc_start_zero/crc_zero.patch \
    "Release 3.3's CRC: both sides as at 7141977, started at zero." \
    rtl/chan/tx_crc.sv rtl/chan/rx_crc.sv
release_patch 7141977 tests/cases/crc_start_tx_old/tx_zero.patch \
    "Release 3.3's transmit CRC: rtl/chan/tx_crc.sv as at 7141977, started at zero." \
    rtl/chan/tx_crc.sv
