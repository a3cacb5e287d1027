#!/bin/bash
# Placed DEF with one delay-line macro turned by 90 degrees; the floorplan check must reject it
set -euo pipefail

placed=${1:?usage: generate.sh PLACED_DEF OUTPUT_DEF}
output=${2:?usage: generate.sh PLACED_DEF OUTPUT_DEF}
mkdir -p "$(dirname "$output")"

# DEF orientation W is R90
awk '!done && / RM_IHPSG13_2P_512x32[^ ]* \+ (FIXED|PLACED) / {
         sub(/\) [NSEWF]+ ;/, ") W ;")
         done = 1
     }
     { print }' "$placed" > "$output"
grep -q ') W ;' "$output"
