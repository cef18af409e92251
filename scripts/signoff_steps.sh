# Sign-off steps, sourced by the sign-off drivers

threads=${THREADS:-8}
# RELEASE=1 runs each level's sign-off with the release bars, which compare the figures with the committed
# record; otherwise each run writes its figures to the record
flags=(--record)
[ "${RELEASE:-0}" = 1 ] && flags=(--release)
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

# Run the sign-off command whole on one configuration; only SIGNOFF PASS passes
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

# Read a background run's verdict again from its log, since a subshell's list is lost
signoff_passed() {
  grep -qE '^ *SIGNOFF PASS' "$out/signoff-$1.log" || failed+=("signoff-$1")
}

# Sum up
finish() {
  mapfile -t failed < <(printf '%s\n' "${failed[@]}" | sort -u | sed '/^$/d')
  echo "signoff: commit $(git rev-parse HEAD)$(git diff --quiet HEAD -- . ':!runs/signoff.csv' || echo ' (with changes)')"
  if [ ${#failed[@]} -eq 0 ]; then
    echo "signoff: every step passed in $(((SECONDS - start) / 60)) min"
  else
    echo "signoff: failed: ${failed[*]}"
    exit 1
  fi
}
