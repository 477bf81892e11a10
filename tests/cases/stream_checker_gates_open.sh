#!/bin/sh
# ==========================================================================
# stream_checker_gates_open.sh
# Partition with channel-input clock gates held open
# ==========================================================================

# Writes a copy of rtl/stream_checker.v to the path given first. With
# "desc0" only the gate of desc_addr_q[31:0] has its test enable tied to 1,
# as in the surviving mutant. With "all" every channel-input gate has, so
# those registers also load at the first edge after reset.
set -eu

output=$1
mode=$2
source=rtl/stream_checker.v

case "$mode" in
    desc0)
        awk '/begin : g_desc_input/ { block = 1 }
             block && /\.test_enable *\(test_enable\)/ { sub(/\(test_enable\)/, "(test_enable || (gi == 0))"); block = 0 }
             { print }' "$source" > "$output"
        ;;
    all)
        sed -e 's/^\( *wire *test_enable\) = scan_en || test_mode;/\1 = 1'"'"'b1;/' "$source" > "$output"
        ;;
    *)
        echo "stream_checker_gates_open: mode must be desc0 or all, not $mode" >&2
        exit 2
        ;;
esac

changed=$(diff "$source" "$output" | grep -c '^>' || true)
if [ "$changed" -ne 1 ]; then
    echo "stream_checker_gates_open: expected to change one line of $source, changed $changed" >&2
    exit 2
fi
