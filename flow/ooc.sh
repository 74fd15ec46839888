#!/usr/bin/env bash
set -euo pipefail

netlist=$1
output=$2
mhz=$3
seed=$4

if [ -z "$mhz" ]; then
  echo "ooc.sh: no target frequency for $netlist in flow/ooc_targets.csv"
  exit 1
fi

mkdir -p "$output"
export PLACEMENT_CSV="$output/placement.csv"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$netlist" \
  --out-of-context \
  --freq "$mhz" \
  --placer static \
  --router router2 \
  --seed "$seed" \
  --report "$output/report.json" \
  --detailed-timing-report \
  --pre-route flow/placement.py \
  --log "$output/nextpnr.log" \
  --quiet
