#!/bin/sh
# ==========================================================================
# partition_first_edge.sh
# Runs the partition first-edge bench in Icarus
# ==========================================================================

# Arguments: output folder, then optionally a copy of rtl/stream_checker.v
# to simulate in its place. Exits 1 when any run fails.
set -eu

out=${1:-build/first_edge}
partition=${2:-rtl/stream_checker.v}
mkdir -p "$out"

sources=$(python3 -c 'import json; print(" ".join(json.load(open("designs/stream_checker.json"))["files"]))' \
          | sed "s#rtl/stream_checker.v#$partition#")

iverilog -g2005 -s partition_first_edge_tb -o "$out/sim.vvp" \
    tb/partition_first_edge_tb.v checks/reset_sim/clock_gate_cell.v \
    macros/fakeram7_128x64.v macros/fakeregfile_64x64.v $sources

passed=0
failed=0
for test in desc_first cfg_first desc_second cfg_second; do
    timeout 120 vvp -n "$out/sim.vvp" +test=$test > "$out/$test.log" 2>&1 || true
    if [ "$(grep -v '\$finish' "$out/$test.log" | tail -n 1)" = "BENCH PASS" ]; then
        verdict=PASS
        passed=$((passed + 1))
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    echo "$test $verdict $(grep -c '^BENCH ERROR' "$out/$test.log" || true) error lines ($out/$test.log)"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
