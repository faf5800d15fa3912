#!/bin/sh
# ============================================================================
# run_proofs.sh  Prove the registered lane grant and refute its mutants
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/formal/proofs"
limit=600
status=0

for tool in sby yosys yices-smt2; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL $tool not installed"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"

# Run one proof on a copy of the lane request unit; expect pass or fail
prove() {
  name=$1
  expect=$2
  source=$3
  work="$out/$name"
  mkdir -p "$work/src"
  cp "$source" "$work/src/rcs_quad_lane_request.sv"
  sed -e "s#^rtl/rcs_quad_lane_request.sv#$work/src/rcs_quad_lane_request.sv#" \
      -e "s#^rtl/#$root/rtl/#" -e "s#^formal/#$root/formal/#" \
      "$root/formal/lane_grant_ahead.sby" > "$work/proof.sby"
  timeout "$limit" sby -f -d "$work/run" "$work/proof.sby" > "$work/sby.log" 2>&1
  code=$?
  if [ "$code" -eq 124 ]; then
    result=timeout
  elif grep -q 'DONE (PASS' "$work/sby.log"; then
    result=pass
  elif grep -q 'DONE (FAIL' "$work/sby.log"; then
    result=fail
  else
    result=error
  fi
  if [ "$result" = "$expect" ]; then
    echo "PASS $name: proof ${result}ed as expected"
  else
    echo "FAIL $name: expected $expect, got $result, see $work/sby.log"
    status=1
  fi
}

lane="$root/rtl/rcs_quad_lane_request.sv"

# The unit as it is
prove lane_grant_ahead pass "$lane"

# Mutants: the next cycle's lane ready taken from the register, and the
# round-robin pointer not advanced
sed 's/== 1.(l)) \&\& lane_ready\[l\];/== 1'"'"'(l)) \&\& ready_q[l];/' "$lane" > "$out/mutant_ready.sv"
sed 's/next_pointer\[l\] = lane_found\[l\] ? lane_pick\[l\] + 1.b1 : pointer\[l\];/next_pointer[l] = pointer[l];/' "$lane" > "$out/mutant_pointer.sv"
for mutant in ready pointer; do
  if cmp -s "$lane" "$out/mutant_$mutant.sv"; then
    echo "FAIL mutant_$mutant: the edit did not apply"
    status=1
    continue
  fi
  prove "mutant_$mutant" fail "$out/mutant_$mutant.sv"
done

exit "$status"
