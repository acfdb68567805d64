#!/bin/bash
# ECO patches from an edited copy

set -eo pipefail

if [ $# -ne 3 ]; then
    echo "usage: eco_patches.sh BASE_DIR EDITED_DIR PATCH_DIR" >&2
    exit 1
fi
base=$(readlink -f "$1")
edited=$(readlink -f "$2")
out=$3

# write one patch per area, each with a title above the first file
for area in rtl model tb; do
    case $area in
        rtl) title="Halted-series ECO revision: RTL" ;;
        model) title="Halted-series ECO revision: reference model" ;;
        tb) title="Halted-series ECO revision: testbench" ;;
    esac
    patch_file=$out/$area.patch
    body=$(mktemp)
    status=0
    diff -ruN --no-dereference "$base/$area" "$edited/$area" > "$body" || status=$?
    if [ $status -gt 1 ]; then
        rm -f "$body"
        echo "eco_patches: diff of $area failed" >&2
        exit 1
    fi
    if [ $status -eq 0 ]; then
        rm -f "$body" "$patch_file"
        echo "eco_patches: $area has no change"
        continue
    fi

    # name both sides a/ and b/ and drop the dates, so that patch -p1 applies it from the copy's root
    {
        echo "$title"
        echo
        echo "Written by scripts/eco_patches.sh (make eco-patches) from an edited copy in build/eco/src."
        echo "Edit that copy and rerun it rather than editing this file."
        echo
        sed -E -e "s#^diff -ruN --no-dereference [^ ]+/$area/([^ ]+) .*#diff -ruN a/$area/\\1 b/$area/\\1#" \
            -e "s#^--- [^ \t]+/$area/([^ \t]+).*#--- a/$area/\\1#" \
            -e "s#^\+\+\+ [^ \t]+/$area/([^ \t]+).*#+++ b/$area/\\1#" "$body"
    } > "$patch_file"
    rm -f "$body"
    echo "eco_patches: $patch_file, $(grep -c '^+++ ' "$patch_file") files"
done
