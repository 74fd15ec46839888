#!/usr/bin/env bash
set -euo pipefail

netlist=$1
output=$2
seed=$3

mkdir -p "$output"
export PLACEMENT_CSV="$output/placement.csv"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$netlist" \
  --lpf constraints/dve.lpf \
  --placer static \
  --router router2 \
  --seed "$seed" \
  --pre-pack flow/eclk_plan.py \
  --pre-place flow/floorplan.py \
  --report "$output/report.json" \
  --detailed-timing-report \
  --pre-route flow/placement.py \
  --textcfg "$output/dve_top.config" \
  --log "$output/nextpnr.log" \
  --quiet ${PNR_OPTIONS:-}
