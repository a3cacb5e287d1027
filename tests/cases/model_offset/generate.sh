#!/bin/sh
# Model figures with the setup constraint at s_axis_tvalid 20 ps late; the model comparison must fail
set -e
[ $# -eq 2 ] || { echo "usage: generate.sh MODEL_FIGURES OUTPUT"; exit 1; }
grep -q '^figure [a-z]* model setup s_axis_tvalid ' "$1" || { echo "no setup figure for s_axis_tvalid in $1"; exit 1; }
awk '$1 == "figure" && $4 == "setup" && $5 == "s_axis_tvalid" { $6 = sprintf("%.4f", $6 + 0.020) } { print }' "$1" > "$2"
