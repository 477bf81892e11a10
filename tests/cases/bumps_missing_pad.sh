#!/bin/bash
# ==========================================================================
# bumps_missing_pad.sh
# Bump fragment with its first pad left out
# ==========================================================================

# Copies the fragment $1 to $2 without the first pad and its feed points.
mkdir -p "$(dirname "$2")" || exit 2
awk '/# pad at/ { pad++ } !(pad == 1 && (/# pad at/ || /^ *\["/)) { print }' "$1" > "$2"
