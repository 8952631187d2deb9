#!/usr/bin/env bash
set -u -o pipefail

if [ $# -lt 4 ]; then
  echo "usage: scripts/eco_bench.sh RTL_DESIGN_JSON TB_FILE OUT_DIR RUN..." >&2
  echo "  RUN is one set of bench arguments, for example \"+test=programming +seed=2\"" >&2
  echo "  BENCH_BUILD=DIR runs the bench built in DIR/obj instead of building one" >&2
  echo "  exit status: 0 every run passed, 1 a run failed, 2 no run was made" >&2
  exit 2
fi

ROOT=$(cd "$(dirname "$0")/.." && pwd)
THREADS=${BENCH_THREADS:-4}

# TOOLS
for tool in verilator python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL $tool is not installed"
    exit 2
  fi
done

# ARGUMENTS
# Paths on the command line are taken from the caller's folder. The files of
# a design file are relative to the project root, where the bench also reads
# its vectors.
design_name=$1
bench_name=$2
design=$(realpath "$1") || exit 2
bench_file=$(realpath "$2") || exit 2
out=$(realpath -m "$3")
shift 3
test -f "$design" || { echo "FAIL no design file $design"; exit 2; }
test -f "$bench_file" || { echo "FAIL no bench $bench_file"; exit 2; }
cd "$ROOT" || exit 2

# Seconds since a start taken with date +%s%N, to a tenth
elapsed() {
  local tenths=$((($(date +%s%N) - $1) / 100000000))
  echo "$((tenths / 10)).$((tenths % 10))"
}

rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 2
period_ns=$(python3 -c 'import json, sys; print(next(clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"))' "$design") || exit 2
seconds=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["seconds"])' "$design") || exit 2
for file in $rtl_files; do
  test -f "$file" || { echo "FAIL $file of $design is missing"; exit 2; }
done

# BUILD
mkdir -p "$out"
rm -f "$out"/run.*
echo "design $design_name"
echo "bench $bench_name"
if [ -n "${BENCH_BUILD:-}" ]; then
  bench=$(realpath -m "$BENCH_BUILD")/obj/bench
  test -x "$bench" || { echo "FAIL no bench built in $BENCH_BUILD"; exit 2; }
  echo "build reused from $BENCH_BUILD"
else
  bench=$out/obj/bench
  start=$(date +%s%N)
  verilator --binary --timing --timescale 1ns/1ps -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --top-module chengde_fdi_tb -Mdir "$out/obj" -o bench \
    tests/reset_x/icg_cell.sv tb/models/fakeregfile_128x64.v $rtl_files "$bench_file" \
    > "$out/build.log" 2>&1
  built=$?
  echo "build $(elapsed "$start") s"
  if [ $built -ne 0 ] || [ ! -x "$bench" ]; then
    tail -30 "$out/build.log"
    echo "FAIL build (log $out/build.log)"
    exit 2
  fi
fi

# RUNS
# The verdict is the last line that is not a Verilator note. A run that ends
# early, or that the timeout stops, has no BENCH PASS there.
status=0
for run in "$@"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g')
  log=$out/run.$name.log
  echo "$bench +verilator+seed+1 $run +period_ns=$period_ns" > "$log.cmd"
  start=$(date +%s%N)
  timeout "$seconds" "$bench" +verilator+seed+1 $run +period_ns="$period_ns" > "$log" 2>&1
  code=$?
  wall=$(elapsed "$start")
  verdict=$(grep -v '^- ' "$log" | grep . | tail -1)
  if [ $code -eq 124 ]; then
    echo "FAIL $name $wall s: stopped after $seconds s"
    status=1
  elif [ "$verdict" = "BENCH PASS" ] && [ $code -eq 0 ]; then
    echo "PASS $name $wall s"
  else
    first=$(grep -m 1 '^BENCH FAIL' "$log")
    echo "FAIL $name $wall s: ${first:-exit code $code, last line \"$verdict\"}"
    status=1
  fi
done
exit $status
