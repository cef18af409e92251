#!/usr/bin/env bash
# Build and sign off both levels

set -uo pipefail

threads=${THREADS:-8}
# RELEASE=1 runs each level's sign-off with the release bars, which compare the figures with the committed
# record; otherwise each run writes its figures to the record
flags=(--record)
[ "${RELEASE:-0}" = 1 ] && flags=(--release)
out=build/signoff_all
mkdir -p "$out"
failed=()
start=$SECONDS

# Report a verdict as it comes
verdict() {
  local name=$1 status=$2 detail=$3
  printf 'signoff: %-22s %-4s %s (%d min)\n' "$name" "$status" "$detail" $(((SECONDS - start) / 60))
  [ "$status" = PASS ] || failed+=("$name")
}

# Run one make target, with its log in the folder
make_step() {
  local name=$1
  shift
  echo "signoff: $name: make $*"
  if make "$@" THREADS="$threads" > "$out/$name.log" 2>&1; then
    verdict "$name" PASS "make $*"
  else
    verdict "$name" FAIL "make $*, last lines of $out/$name.log:"
    tail -15 "$out/$name.log"
  fi
}

# Run the sign-off command whole at one level; only SIGNOFF PASS passes
signoff_level() {
  local level=$1
  echo "signoff: sign-off of $level: signoff run signoff/$level.toml ${flags[*]} -j $threads"
  signoff run "signoff/$level.toml" "${flags[@]}" -j "$threads" --out "build/signoff/$level" > "$out/signoff-$level.log" 2>&1
  local line
  line=$(grep -E '^ *SIGNOFF ' "$out/signoff-$level.log" | tail -1)
  grep -E '^ *FAIL ' "$out/signoff-$level.log" | head -20
  if [[ $line =~ SIGNOFF\ PASS ]]; then
    verdict "signoff-$level" PASS "$line"
  else
    verdict "signoff-$level" FAIL "${line:-no verdict line in $out/signoff-$level.log}"
  fi
}

# Tile to GDS, then its sign-off beside the top's layout
make_step flow-tile tile-final tile-gds tile-picture
signoff_level router_tile &
tile_signoff=$!
make_step flow-top top
wait $tile_signoff || true
# The background run's verdict is read again from its log, since a subshell's list is lost
if ! grep -qE '^ *SIGNOFF PASS' "$out/signoff-router_tile.log"; then
  failed+=("signoff-router_tile")
fi

# Top sign-off, with flat timing and the own checks of the routed layouts beside it
signoff_level router &
top_signoff=$!
make_step flat-timing flat-timing
make_step checks checks
make_step scan scan
make_step equiv equiv
make_step xcheck xcheck
wait $top_signoff || true
if ! grep -qE '^ *SIGNOFF PASS' "$out/signoff-router.log"; then
  failed+=("signoff-router")
fi

# Drops of both levels at each tile instance, from the two sign-off runs
make_step ir-sum ir-sum
make_step ir-maps ir-maps

# Sum up
mapfile -t failed < <(printf '%s\n' "${failed[@]}" | sort -u | sed '/^$/d')
echo "signoff: commit $(git rev-parse HEAD)$(git diff --quiet HEAD -- . ':!runs/signoff.csv' || echo ' (with changes)')"
if [ ${#failed[@]} -eq 0 ]; then
  echo "signoff: every step passed in $(((SECONDS - start) / 60)) min"
else
  echo "signoff: failed: ${failed[*]}"
  exit 1
fi
