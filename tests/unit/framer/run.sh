#!/bin/bash
# Builds and runs the framer unit testbench with Verilator; the first argument may name another framer source.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
framer=${1:-$root/rtl/fdi_framer.sv}
out=$root/build/front/unit_framer
mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module framer_tb -Mdir "$out/obj" \
  "$root/tests/unit/framer/icg_model.sv" \
  "$root/rtl/fdi_clock_gate.sv" \
  "$root/rtl/fdi_conv_in.sv" \
  "$framer" \
  "$root/tests/unit/framer/framer_tb.sv" > "$out/build.log" 2>&1 || {
  cat "$out/build.log"
  exit 1
}
"$out/obj/Vframer_tb" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -q ' passed, 0 failed$' "$out/run.log"
