#!/bin/sh
# Model checking run

# Usage: run_model.sh NAME SOURCE DEADLOCK EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or a message that the run must stop on.
set -u
name=$1
source=$2
deadlock=$3
expect=$4
shift 4

build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$build"

# Set the constants of this run
cp "$source" "$build/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant : " "$build/$name.m"; then
    echo "model $name: FAIL, no constant $constant in $source"
    exit 1
  fi
  sed -i "s/^  $constant : .*;/  $constant : $value;/" "$build/$name.m"
done
echo "model $name: $source $* (expect $expect)"

# Generate and compile the verifier
if ! rumur --threads "$threads" --deadlock-detection "$deadlock" \
    --output "$build/$name.c" "$build/$name.m"; then
  echo "model $name: FAIL, rumur did not generate the verifier"
  exit 1
fi
if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
  echo "model $name: FAIL, the verifier did not compile"
  exit 1
fi

# Run it under the time limit
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)
reason=$(grep -m1 -A2 'error trace for the error' "$build/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')
echo "model $name: exit $status after ${seconds} s, ${states:-no state count}"

if [ "$status" -eq 124 ]; then
  echo "model $name: FAIL, time limit of ${limit} s reached"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "model $name: PASS"
    exit 0
  fi
  echo "model $name: FAIL, $reason"
  echo "model $name: trace in $build/$name.log"
  exit 1
fi
if [ "$status" -ne 0 ] && printf '%s\n' "$reason" | grep -q -- "$expect"; then
  echo "model $name: PASS, stops as expected on: $reason"
  exit 0
fi
echo "model $name: FAIL, expected a stop on \"$expect\", got: ${reason:-no error}"
exit 1
