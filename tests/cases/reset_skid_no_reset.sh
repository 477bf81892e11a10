#!/bin/sh
# ==========================================================================
# reset_skid_no_reset.sh
# Descriptor distributor with its skid flag left unreset
# ==========================================================================

# Writes a copy of rtl/descriptor_distributor.v to the path given, with
# the reset of skid_valid removed. skid_valid feeds itself and desc_ready,
# so both stay unknown after reset.
set -eu

output=$1
source=rtl/descriptor_distributor.v

awk '!done && /^[ \t]*skid_valid[ \t]*<=[ \t]*1.b0;/ { done = 1; next } { print }' "$source" > "$output"

removed=$(diff "$source" "$output" | grep -c '^<' || true)
if [ "$removed" -ne 1 ]; then
    echo "reset_skid_no_reset: expected to remove one line of $source, removed $removed" >&2
    exit 2
fi
