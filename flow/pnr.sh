#!/usr/bin/env bash
set -euo pipefail

netlist=$1
output=$2
seed=$3

mkdir -p "$output"
rm -f "$output"/{nextpnr.log,place.log,route-router1.log,route-router2.log,routing.txt,report.json,dve_top.config}
rm -f "$output"/{routed.config,placed.json,clocks.lpf,placement.csv,route_delays.csv,estimate_paths.txt}
export PLACEMENT_CSV="$output/placement.csv"
export ROUTE_DELAYS_CSV="$output/route_delays.csv"

# placement
# The static placer's global stage ran on for over 45 minutes without
# converging on some seeds (run records "Registered core hops, raster copies
# and the first run that meets every clock" and "Router1, multiplier
# registers and the header regions"), so a placement is stopped after 60
# minutes.
status=0
timeout "${PLACE_MINUTES:-60}m" nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$netlist" \
  --lpf constraints/dve.lpf \
  --placer static \
  --router router2 \
  --seed "$seed" \
  --pre-pack flow/eclk_plan.py \
  --pre-place flow/floorplan.py \
  --no-route \
  --write "$output/placed.json" \
  --log "$output/place.log" \
  --quiet ${PNR_OPTIONS:-} || status=$?
if [ "$status" -eq 124 ]; then
  echo "placement stopped after ${PLACE_MINUTES:-60} minutes" | tee "$output/routing.txt"
  exit 1
elif [ "$status" -ne 0 ]; then
  echo "placement failed, nextpnr exit $status" | tee "$output/routing.txt"
  exit 1
fi

# placement estimate
# The estimate ran 11 to 38% below the routed core clock and missed on
# placements that met every clock when routed, so a miss is only noted, with
# the slowest paths of the placement, and every placement is routed.
estimate=$(grep "Max frequency for clock" "$output/place.log" || true)
if [ -z "$estimate" ]; then
  echo "pnr.sh: $output/place.log holds no placement estimate" | tee "$output/routing.txt"
  exit 1
fi
: > "$output/routing.txt"
if grep -q "FAIL at" <<< "$estimate"; then
  echo "placement estimate misses a clock, routed all the same:"
  grep "FAIL at" <<< "$estimate" | sed -E "s/^[A-Za-z]+: /  /"
  ESTIMATE_PATHS_OUT="$output/estimate_paths.txt" nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$output/placed.json" --lpf constraints/dve.lpf --run flow/estimate_paths.py --quiet ||
    echo "pnr.sh: no estimate paths for $output"
fi

# nextpnr keeps no clock constraint in the placed design, so the routing run
# gets the targets of the placement again, on the nets that carry them now
sed -nE "s/.*Max frequency for clock +'([^']+)'.* at ([0-9.]+) MHz\)$/FREQUENCY NET \"\1\" \2 MHZ;/p" \
  "$output/place.log" > "$output/clocks.lpf"

# the placed design names its router, and that setting overrides --router
route() {
  local router=$1
  local iterations=$2
  local minutes=$3
  local stall=${4:-}
  local log="$output/route-$router.log"
  sed -i -E "s/^( *\"router\": )\"router[12]\",$/\1\"$router\",/" "$output/placed.json"
  if ! grep -q "\"router\": \"$router\"," "$output/placed.json"; then
    echo "pnr.sh: cannot set the router of $output/placed.json to $router" | tee -a "$output/routing.txt"
    return 1
  fi

  nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$output/placed.json" \
    --lpf constraints/dve.lpf \
    --lpf "$output/clocks.lpf" \
    --no-pack \
    --no-place \
    --report "$output/report.json" \
    --detailed-timing-report \
    --pre-route flow/placement.py \
    --post-route flow/route_delays.py \
    --textcfg "$output/routed.config" \
    --log "$log" \
    --quiet ${PNR_OPTIONS:-} &
  local pid=$!

  # neither router has a limit of its own
  local started=$SECONDS
  local stopped=""
  while kill -0 "$pid" 2>/dev/null; do
    sleep 2
    local iteration
    iteration=$(tail -n 20 "$log" 2>/dev/null | sed -nE "s/.* iter=([0-9]+) wires=.*/\1/p" | tail -n 1)
    local best_iteration
    best_iteration=$(sed -nE "s/.* iter=([0-9]+) wires=[0-9]+ overused=([0-9]+) .*/\1 \2/p" "$log" 2>/dev/null |
      awk 'NR == 1 || $2 < best { best = $2; at = $1 } END { print at + 0 }')
    if [ -n "$iterations" ] && [ "${iteration:-0}" -ge "$iterations" ]; then
      stopped="at iteration $iteration"
      kill "$pid"
    elif [ -n "$stall" ] && [ $(( ${iteration:-0} - best_iteration )) -ge "$stall" ]; then
      stopped="at iteration $iteration, $stall after its fewest overused wires"
      kill "$pid"
    elif [ -n "$minutes" ] && [ $(( SECONDS - started )) -ge $(( minutes * 60 )) ]; then
      stopped="after $minutes minutes"
      kill "$pid"
    fi
  done
  local status=0
  wait "$pid" || status=$?

  ln -sf "route-$router.log" "$output/nextpnr.log"
  if grep -q "Info: Routing complete." "$log"; then
    echo "$router: routed, nextpnr exit $status" >> "$output/routing.txt"
  elif [ -n "$stopped" ]; then
    local left
    if [ "$router" = router1 ]; then
      left=$(sed -nE "s/^Info: +[0-9]+ \|.*\| +([0-9]+)\| +[0-9.]+ +[0-9.]+\|$/\1 arcs left to route/p" "$log" | tail -n 1)
    else
      left=$(sed -nE "s/.* iter=[0-9]+ wires=[0-9]+ overused=([0-9]+) .*/\1 overused wires/p" "$log" | tail -n 1)
    fi
    echo "$router: stopped $stopped${left:+ with $left}" >> "$output/routing.txt"
  else
    echo "$router: failed, nextpnr exit $status" >> "$output/routing.txt"
  fi
  return "$status"
}

# Router1's finished runs in the run records took 17 to 60 minutes and met
# the core clock with at least 11% to spare, where router2 diverged on most
# placements and met the core clock by 5% where it finished. Router1
# therefore routes first. Its three runs that went on past 60 minutes were
# stopped unfinished at 75 to 79 minutes, so it is stopped after 90.
# Router2 takes over only a placement that router1 ran on and could not
# finish. It is stopped at 400 iterations, when 60 iterations bring no new
# low of overused wires, because the diverging runs set their low by
# iteration 31 and climbed after it, or after 60 minutes, because its
# converging runs took 20 to 50 minutes and a congested one 50 minutes for
# 27 iterations.
status=0
route router1 "" "${ROUTER1_MINUTES:-90}" || status=$?

if [ ! -f "$output/route-router1.log" ]; then
  exit 1
fi
if ! grep -q "Info: Routing complete." "$output/route-router1.log"; then
  status=0
  route router2 "${ROUTER2_ITERATIONS:-400}" "${ROUTER2_MINUTES:-60}" "${ROUTER2_STALL:-60}" || status=$?
fi
cat "$output/routing.txt"

# a configuration is kept only from a run that met its targets
if [ "$status" -ne 0 ]; then
  rm -f "$output/routed.config"
  exit "$status"
fi
mv "$output/routed.config" "$output/dve_top.config"
