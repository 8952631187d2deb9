#!/bin/bash
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=$root/build/formal
limit=${PROOF_TIMEOUT:-1800}
export RTL_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
mkdir -p "$build"
summary=$build/summary.txt
: > "$summary"
failures=0

# One result line, and a failure where the verdict is not the expected one
report() {
  local name=$1 expected=$2 verdict=$3 seconds=$4 solver=$5
  local status=ok
  if [ "$verdict" != "$expected" ]; then
    status=FAIL
    failures=$((failures + 1))
  fi
  printf '%-4s %-18s %-9s expected %-9s %6s s  %s\n' "$status" "$name" "$verdict" "$expected" "$seconds" "$solver" | tee -a "$summary"
}

# ROTATOR PHASE
# Survivor: bit 2 of the lane 1 phase inverted. Bad input: bit 0.
for case in survivor:2:proved bad:0:refuted; do
  IFS=: read -r kind bit expected <<< "$case"
  out=$build/rotator_$kind
  rm -rf "$out"
  mkdir -p "$out"
  BUILD=$out PHASE_BIT=$bit timeout 600 yosys -q -l "$out/model.log" -c formal/rotator_phase.tcl > /dev/null 2>&1 || { report rotator_$kind $expected error 0 "yosys"; continue; }
  start=$(date +%s.%N)
  timeout "$limit" yosys-abc -c "read_aiger $out/miter.aig; strash; dprove" > "$out/abc.log" 2>&1
  seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
  verdict=undecided
  grep -q "^Networks are equivalent" "$out/abc.log" && verdict=proved
  grep -q "^Networks are not equivalent" "$out/abc.log" && verdict=refuted
  report rotator_$kind $expected $verdict "$seconds" "abc dprove"
done

# LOST RESETS
# Survivor: the reset condition stuck at 1 (never reset). Bad input: stuck
# at 0 (always reset).
for proof in conv_in router; do
  for case in survivor:1:proved bad:0:refuted; do
    IFS=: read -r kind level expected <<< "$case"
    out=$build/${proof}_$kind
    rm -rf "$out"
    mkdir -p "$out"
    BUILD=$out RESET_LEVEL=$level timeout 600 yosys -q -l "$out/model.log" -c formal/${proof}_reset.tcl > /dev/null 2>&1 || { report ${proof}_$kind $expected error 0 "yosys"; continue; }
    start=$(date +%s.%N)
    (cd formal && timeout "$limit" sby -f ${proof}_reset.sby $kind -d "$out/sby") > "$out/sby.log" 2>&1
    seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
    verdict=undecided
    grep -q "DONE (PASS, rc=0)" "$out/sby.log" && verdict=proved
    grep -q "DONE (FAIL, rc=2)" "$out/sby.log" && grep -q "was asserted in frame" "$out/sby.log" && verdict=refuted
    report ${proof}_$kind $expected $verdict "$seconds" "abc pdr"
  done
done

if [ "$failures" -ne 0 ]; then
  echo "MUTANT PROOFS FAIL ($failures)"
  exit 1
fi
echo "MUTANT PROOFS PASS"
