#!/bin/sh
# ==========================================================================
# reset_netlist_no_reset.sh
# Partition netlist with its reset input cut
# ==========================================================================

# Writes a copy of the netlist given first to the path given second, with
# every cell pin on the rst_n port moved to an undriven net, so that no
# register of the partition is ever reset.
set -eu

source=$1
output=$2

if [ ! -f "$source" ]; then
    echo "reset_netlist_no_reset: $source does not exist yet" >&2
    exit 2
fi

sed -e 's/(rst_n)/(rst_n_cut)/g' \
    -e 's/^\([ \t]*\)input rst_n;/&\n\1wire rst_n_cut;/' "$source" > "$output"

moved=$(grep -c '(rst_n_cut)' "$output" || true)
declared=$(grep -c '^[ \t]*wire rst_n_cut;' "$output" || true)
if [ "$moved" -lt 1 ] || [ "$declared" -ne 1 ]; then
    echo "reset_netlist_no_reset: rst_n pins moved $moved, declarations $declared in $output" >&2
    exit 2
fi
