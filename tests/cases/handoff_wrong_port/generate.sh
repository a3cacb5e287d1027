#!/bin/sh
# Hand-off SDC with res_ready misspelt, so that one port is missing; the hand-off check must fail
set -e
[ $# -eq 2 ] || { echo "usage: generate.sh HANDOFF_SDC OUTPUT_SDC"; exit 1; }
grep -q 'get_ports {res_ready}' "$1" || { echo "no res_ready in $1"; exit 1; }
sed 's/get_ports {res_ready}/get_ports {res_ready_n}/' "$1" > "$2"
