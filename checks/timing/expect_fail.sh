#!/bin/sh
# ==========================================================================
# expect_fail.sh
# Passes only when a check fails as expected
# ==========================================================================

# Usage: expect_fail.sh STATUS TEXT COMMAND...
set -u

status=$1
text=$2
shift 2

output=$("$@" 2>&1)
seen=$?
printf '%s\n' "$output"
last=$(printf '%s\n' "$output" | tail -n 1)

case "$last" in
    "CHECK "*" FAIL "*"$text"*) ;;
    *)
        echo "expect_fail: no FAIL line with '$text'; the last line is: $last"
        exit 1
        ;;
esac
if [ "$seen" -ne "$status" ]; then
    echo "expect_fail: the check exited with $seen, not $status"
    exit 1
fi
echo "expect_fail: failed with status $seen as expected"
