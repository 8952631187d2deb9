#!/usr/bin/env bash
# Mutants of the lines that revision 1 changes, in one build of the patched
# copy, against the revision 1 bench and the twelve runs of its design file.
set -u -o pipefail

if [ $# -ne 2 ]; then
  echo "usage: tests/rev1_mutants/run.sh COPY_DIR OUT_DIR" >&2
  echo "  COPY_DIR is revision 1's patched copy (make metal-eco-source ECO=rev1)" >&2
  exit 2
fi

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT" || exit 1
copy=$1
out=$2
MUTANTS=10
PARALLEL=${MUTANT_JOBS:-5}

test -f "$copy/design.json" || { echo "FAIL no design file in $copy"; exit 1; }

# MUTANT COPY
rm -rf "$out"
mkdir -p "$out"
source=$out/source
cp -r "$copy" "$source"
patch -p1 -d "$source" --forward --batch --quiet < tests/rev1_mutants/mutants.patch \
  || { echo "FAIL tests/rev1_mutants/mutants.patch does not apply to $copy"; exit 1; }
python3 scripts/eco_design_file.py design.json "$source" > "$source/design.json" || { echo "FAIL no design file for the mutant copy"; exit 1; }
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$source/design.json")
[ ${#runs[@]} -gt 0 ] || { echo "FAIL no bench runs in $source/design.json"; exit 1; }
bench=$source/tb/chengde_fdi_tb.sv

# NO MUTANT
scripts/eco_bench.sh "$source/design.json" "$bench" "$out/none" "${runs[@]}" > "$out/none.txt"
code=$?
if [ $code -ne 0 ]; then
  cat "$out/none.txt"
  echo "FAIL the copy with no mutant on does not pass every run"
  exit 1
fi
echo "PASS no mutant: ${#runs[@]} runs"

# MUTANTS
for number in $(seq 1 $MUTANTS); do
  while [ "$(jobs -rp | wc -l)" -ge "$PARALLEL" ]; do
    wait -n
  done
  (
    mutated=()
    for run in "${runs[@]}"; do
      mutated+=("$run +mutant=$number")
    done
    BENCH_BUILD=$out/none scripts/eco_bench.sh "$source/design.json" "$bench" "$out/mutant_$number" "${mutated[@]}" \
      > "$out/mutant_$number.txt"
    echo $? > "$out/mutant_$number.code"
  ) &
done
wait

# VERDICT
# A mutant is caught when a run fails. A run that could not be made is no
# catch.
status=0
for number in $(seq 1 $MUTANTS); do
  code=$(cat "$out/mutant_$number.code" 2> /dev/null || echo missing)
  failed=$(grep -c '^FAIL ' "$out/mutant_$number.txt" 2> /dev/null)
  first=$(grep -m 1 '^FAIL ' "$out/mutant_$number.txt" 2> /dev/null | cut -c 1-160)
  if [ "$code" = 1 ] && [ "$failed" -gt 0 ]; then
    echo "PASS mutant $number caught by $failed of ${#runs[@]} runs: $first"
  elif [ "$code" = 0 ]; then
    echo "FAIL mutant $number survives every run"
    status=1
  else
    echo "FAIL mutant $number: no verdict (exit $code, log $out/mutant_$number.txt)"
    status=1
  fi
done
echo "$([ $status -eq 0 ] && echo PASS || echo FAIL) rev1_mutants: $MUTANTS mutants"
exit $status
