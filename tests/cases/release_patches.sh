#!/bin/bash
# Writes the patches that turn the checkout's rtl/ back into an older
# release's write side, for the cases retry_off_release20 and
# retry_off_release21.
# Usage: tests/cases/release_patches.sh   (from the project's root)
set -euo pipefail

# Writes OUT as the edit that turns the checkout's rtl/ into rtl/ at COMMIT.
release_patch() {
    local commit=$1 out=$2 title=$3
    if git diff --quiet "$commit" -- rtl; then
        echo "rtl/ does not differ from $commit, so $out is not written" >&2
        exit 1
    fi
    {
        echo "$title"
        echo "Written by tests/cases/release_patches.sh; do not edit."
        git diff --no-color -R --src-prefix=b/ --dst-prefix=a/ "$commit" -- rtl
    } > "$out"
}

# release 2.0: rtl/ as released, before ECO 2, so RETRY_LIMIT 0 is refused
release_patch f531aa0 tests/cases/retry_off_release20/release20_rtl.patch \
    "Release 2.0's write side: rtl/ as at f531aa0, before ECO 2."

# release 2.1: rtl/ as ECO 2 was folded into the sources, before the offer
release_patch 79954f8 tests/cases/retry_off_release21/release21_rtl.patch \
    "Release 2.1's write side: rtl/ as at 79954f8, before the RETRY_LIMIT offer."
