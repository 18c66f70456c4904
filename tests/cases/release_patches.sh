#!/bin/bash
# Writes the patches that turn the checkout's rtl/ back into an older
# release's write side, for the cases retry_off_release20 and
# retry_off_release21.
# Usage: tests/cases/release_patches.sh   (from the project's root)
set -euo pipefail

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Writes OUT from the edit that PATCH, read in reverse, makes to the checkout.
reverse_patch() {
    local patch=$1 out=$2 title=$3
    rm -rf "$work/a" "$work/b"
    mkdir -p "$work/a" "$work/b"
    cp -r rtl "$work/a/"
    cp -r rtl "$work/b/"
    patch -p1 -R --batch --no-backup-if-mismatch -d "$work/b" -i "$(pwd)/$patch" > /dev/null
    {
        echo "$title"
        echo "Written by tests/cases/release_patches.sh; do not edit."
        (cd "$work" && diff -ruN a/rtl b/rtl) | sed -E 's/^((---|\+\+\+) [^\t]*)\t.*/\1/' || true
    } > "$out"
}

# release 2.0: ECO 2 undone, so RETRY_LIMIT 0 is refused
reverse_patch eco/eco2/rtl.patch tests/cases/retry_off_release20/release20_rtl.patch \
    "Release 2.0's write side: ECO 2's change to rtl/top taken out."

# release 2.1: rtl/ as ECO 2 was folded into the sources, before the offer
release21=79954f8
out=tests/cases/retry_off_release21/release21_rtl.patch
if git diff --quiet "$release21" -- rtl; then
    echo "rtl/ does not differ from release 2.1's ($release21), so $out is not written" >&2
    exit 1
fi
{
    echo "Release 2.1's write side: rtl/ as at $release21, before the RETRY_LIMIT offer."
    echo "Written by tests/cases/release_patches.sh; do not edit."
    git diff --no-color -R "$release21" -- rtl
} > "$out"
