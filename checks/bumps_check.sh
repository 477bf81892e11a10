#!/bin/bash
# ==========================================================================
# bumps_check.sh
# Committed bump feed points against a fresh generation
# ==========================================================================

# Arguments: top database, committed fragment, output folder
database=$1
committed=$2
folder=$3
name=bumps

finish() {
    local line="CHECK $name $1 $2"
    echo "$line" > "$folder/result.txt"
    echo "$line"
    exit "$3"
}

if [ $# -ne 3 ]; then
    echo "CHECK $name FAIL cannot run: usage bumps_check.sh DATABASE FRAGMENT FOLDER"
    exit 2
fi
if ! mkdir -p "$folder"; then
    echo "CHECK $name FAIL cannot run: cannot create $folder"
    exit 2
fi
rm -f "$folder/result.txt"

# Inputs and tools
[ -f "$committed" ] || finish FAIL "cannot run: $committed does not exist" 2
[ -f "$database" ]  || finish FAIL "cannot run: $database does not exist" 2
command -v openroad > /dev/null || finish FAIL "cannot run: openroad is not on PATH" 2

# Fresh generation
fresh=$folder/tag_checker.bumps.toml
log=$folder/generate.log
rm -f "$fresh"
timeout 600 openroad -python -no_init -no_splash -exit -threads 1 \
    flow/tag_checker/bumps.py "$database" "$fresh" > "$log" 2>&1
status=$?
case $status in
    0) ;;
    1) finish FAIL "$(grep -c 'has no M9 strap' "$log") pads find no strap of their net in $database (see $log)" 1 ;;
    *) finish FAIL "cannot run: the generator stopped with status $status (see $log)" 2 ;;
esac
[ -s "$fresh" ] || finish FAIL "cannot run: the generator wrote no fragment (see $log)" 2

# Comparison
pads=$(grep -c '# pad at' "$fresh")
points=$(grep -c '^ *\["' "$fresh")
diff "$committed" "$fresh" > "$folder/fragment.diff"
case $? in
    0) finish PASS "$pads pads, $points feed points, $committed equals a fresh generation from $database" 0 ;;
    1) finish FAIL "$committed differs from a fresh generation from $database in $(grep -c '^[<>]' "$folder/fragment.diff") lines (see $folder/fragment.diff); run make bumps" 1 ;;
    *) finish FAIL "cannot run: diff failed on $committed" 2 ;;
esac
