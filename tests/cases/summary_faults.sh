#!/usr/bin/env bash
# ==========================================================================
# summary_faults.sh
# Bad inputs that the sign-off summary must refuse
# ==========================================================================

set -u
out=build/checks/signoff-summary-fault
rm -rf "$out" && mkdir -p "$out/flat-timing"
printf 'flat_timing  listed\n' > "$out/pending"
echo '{"verdict": "OPEN", "checks": {}}' > "$out/level.json"

# An own check that fails without a pending row
echo "CHECK rule-report FAIL 3 exceptions" > "$out/rule-report.txt"
# A level whose report is missing
status=0
python3 checks/signoff_summary.py --pending "$out/pending" \
    --signoff level=$out/level.json missing=$out/missing.json \
    --check rule-report=$out/rule-report.txt > "$out/first.log" || status=$?
grep -q "rule-report: failed and not listed" "$out/first.log" || { echo "summary missed an unlisted failure"; exit 1; }
grep -q "missing: sign-off verdict MISSING" "$out/first.log" || { echo "summary missed a missing report"; exit 1; }
[ "$status" -eq 1 ] || { echo "summary ended with $status, not 1"; exit 1; }

# A passing check that is still listed, and an unreadable result
echo "CHECK flat-timing PASS WNS 3 ps" > "$out/flat-timing.txt"
echo "garbage" > "$out/garbage.txt"
status=0
python3 checks/signoff_summary.py --pending "$out/pending" \
    --check flat-timing=$out/flat-timing.txt clock-tree=$out/garbage.txt > "$out/second.log" || status=$?
grep -q "flat-timing: passes but is still listed" "$out/second.log" || { echo "summary missed a stale row"; exit 1; }
grep -q "clock-tree: unreadable result" "$out/second.log" || { echo "summary read a bad result"; exit 1; }
[ "$status" -eq 1 ] || { echo "summary ended with $status, not 1"; exit 1; }
echo "signoff-summary-fault: every bad input refused"
