#!/bin/sh
# ============================================================================
# run_models.sh  Build and check the Murphi protocol models
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/formal"
limit=300
threads=4
status=0

if ! command -v rumur >/dev/null 2>&1; then
  echo "FAIL rumur not installed (apt package rumur)"
  exit 1
fi
mkdir -p "$out"

for model in rcs_messages rcs_slotmap_pipe; do
  log="$out/$model.log"

  # Generate and compile
  if ! rumur --threads "$threads" --output "$out/$model.c" "$root/formal/$model.m"; then
    echo "FAIL $model rumur"
    status=1
    continue
  fi
  if ! cc -std=gnu11 -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread; then
    echo "FAIL $model compile"
    status=1
    continue
  fi

  # Check within the time limit
  start=$(date +%s)
  timeout "$limit" "$out/$model" >"$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -E '^[[:space:]]*[0-9]+ states,' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')

  if [ "$code" -eq 124 ]; then
    echo "FAIL $model timeout after $limit s"
    status=1
  elif [ "$code" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "FAIL $model exit $code, see $log"
    grep -A 2 'error trace for\|not hit' "$log" | head -n 8
    status=1
  else
    echo "PASS $model $seconds s, $states"
  fi
done

exit "$status"
