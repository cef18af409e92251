#!/usr/bin/env bash
# CI steps

set -uo pipefail

threads=${THREADS:-8}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "ci: step $name: $*"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: step $name FAILED in $((SECONDS - start)) s; last lines of $out/$name.log:"
    tail -25 "$out/$name.log"
  fi
}

# Function at both levels
step function-router signoff run signoff/router.toml --only lock,design,bench,mutants -j "$threads" --out "$out/signoff-router"
step function-tile signoff run signoff/router_tile.toml --only lock,design,bench -j "$threads" --out "$out/signoff-tile"

# Flow at full size, as far as it goes
step flow-tile make tile THREADS="$threads"
step flow-top make top THREADS="$threads"

# Constraints and taps before routing
step early-tile signoff run signoff/router_tile.toml --early build/router_tile/place/router_tile.def -j "$threads"
step early-router signoff run signoff/router.toml --early build/router/place/router.def -j "$threads"

# Equivalence of the last netlists
step equiv make equiv THREADS="$threads"
step equiv-selftest make equiv-tile-selftest THREADS="$threads"

# Floorplan and scan targets
step checks make checks
step checks-selftest make checks-selftest

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
