#!/bin/sh
# ==========================================================================
# early_end_pairs.sh
# Resident beat behind two early ends, in Verilator
# ==========================================================================

# Arguments: output folder. Writes result.txt with one CHECK line and exits
# 1 when the run fails or cannot run.
set -u

out=${1:-build/checks/early-end-pairs}
rm -rf "$out" && mkdir -p "$out"

report() {
    echo "CHECK early-end-pairs $1" | tee "$out/result.txt"
    [ "$2" -eq 0 ] || exit "$2"
    exit 0
}

command -v verilator > /dev/null || report "FAIL cannot run: verilator is not on PATH" 2

sources=$(python3 -c 'import json; d = json.load(open("designs/tag_checker.json")); print(" ".join(d["bench"]["files"] + d["files"]))') \
    || report "FAIL cannot run: designs/tag_checker.json unreadable" 2

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
    --top-module tag_checker_tb --Mdir "$out/obj" \
    checks/reset_sim/clock_gate_cell.v macros/fakeram7_128x64.v macros/fakeregfile_64x64.v $sources > "$out/build.log" 2>&1 \
    || report "FAIL cannot run: the bench did not build ($out/build.log)" 2

timeout 300 "$out/obj/Vtag_checker_tb" +test=fills +early_end_pairs +period_ns=0.9375 > "$out/run.log" 2>&1
status=$?
figures=$(grep '^fills: port' "$out/run.log" | grep 'two early ends' | sed 's/^fills: //' | paste -sd ';' -)
[ -n "$figures" ] || report "FAIL cannot run: no figure of the two-early-end scenes in $out/run.log (exit $status)" 2

if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$out/run.log" | tail -n 1)" = "BENCH PASS" ]; then
    report "PASS first beat $figures (limit 9)" 0
fi
report "FAIL first beat $figures (limit 9)" 1
