#!/usr/bin/env bash
# CI steps

set -uo pipefail

threads=${THREADS:-8}
out=build/ci
mkdir -p "$out"
results=$out/results.txt
: > "$results"

# Run one step and note its result, so that steps in a second lane count too
step() {
  local name=$1
  shift
  echo "ci: step $name: $*"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name" >> "$results"
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    echo "FAIL $name" >> "$results"
    echo "ci: step $name FAILED in $((SECONDS - start)) s; last lines of $out/$name.log:"
    tail -25 "$out/$name.log"
  fi
}

# Release 1.1's patched sources, which the derivative copies
step eco-source make eco-src

# Derivative at D = 4, in a lane of its own beside the 1.x flow: its function, the bound on the IDENTITY
# change, the bench at both ends of the depth range and against far ends of another depth, and the early
# checks on its placed tile; its layouts and sign-off are left to make signoff-d4
derivative_lane() {
  step d4-source make d4-src
  step function-tile-d4 signoff run signoff/router_tile_d4.toml --only lock,design,bench -j 4 --out "$out/signoff-tile-d4"
  step function-router-d4 signoff run signoff/router_d4.toml --only lock,design,bench -j 4 --out "$out/signoff-router-d4"
  step identity-cycle make identity-cycle
  step identity-cycle-selftest make identity-cycle-selftest
  step depth-range make depth-range
  step depth-range-selftest make depth-range-selftest
  step link-depth make link-depth
  step link-depth-selftest make link-depth-selftest
  step credit-beyond-selftest make credit-beyond-selftest
  step place-tile-d4 make d4-tile THREADS=4
  step early-tile-d4 signoff run signoff/router_tile_d4.toml --early build/d4/router_tile/place/router_tile.def -j 4 \
    --out "$out/early-tile-d4"
}
derivative_lane > "$out/derivative_lane.log" 2>&1 &
lane=$!

# Function at both levels, with coverage from RTL freeze on
step function-router signoff run signoff/router.toml --only lock,design,bench,coverage,mutants -j "$threads" \
  --out "$out/signoff-router"
step function-tile signoff run signoff/router_tile.toml --only lock,design,bench -j "$threads" --out "$out/signoff-tile"

# Release 1.1: the patched RTL and bench, and the draw generator's figures
step function-tile-eco signoff run signoff/router_tile_eco.toml --only lock,design,bench -j "$threads" \
  --out "$out/signoff-tile-eco"
step lfsr-check make lfsr-check
step lfsr-check-selftest make lfsr-check-selftest

# Flow at full size through detailed route and GDS, tile first
step flow-tile make tile-final tile-gds tile-picture THREADS="$threads"
step flow-top make top THREADS="$threads"

# Release 1.1: the functional ECO on the routed tile, and the top on its views
step flow-eco make tile-eco-final tile-eco-gds top-eco-final THREADS="$threads"
step eco-top-unchanged make eco-top-unchanged
step eco-top-unchanged-selftest make eco-top-unchanged-selftest

# Unrouted nets, router DRC and slack that signoff/pending does not list
step gate make gate
step gate-selftest make gate-selftest

# Constraints and taps before routing
step early-tile signoff run signoff/router_tile.toml --early build/router_tile/place/router_tile.def -j "$threads" \
  --out "$out/early-tile"
step early-router signoff run signoff/router.toml --early build/router/place/router.def -j "$threads" \
  --out "$out/early-router"

# Equivalence of the routed netlists
step equiv make equiv THREADS="$threads"
step equiv-selftest make equiv-tile-selftest THREADS="$threads"

# Floorplan and scan targets, and shifts through every chain
step checks make checks
step checks-selftest make checks-selftest
step scan make scan THREADS="$threads"
step scan-selftest make scan-selftest THREADS="$threads"

# Join the derivative's lane and count every step
wait $lane || true
cat "$out/derivative_lane.log"
passed=$(grep -c '^PASS ' "$results")
failed=$(grep -c '^FAIL ' "$results")
echo "ci: failed steps: $(grep '^FAIL ' "$results" | cut -d' ' -f2 | tr '\n' ' ')"
echo "ci: $passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
