#!/bin/bash
# Runs the framer unit testbench in Verilator and, four-state, in Icarus; the first argument may name another framer source.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
framer=${1:-$root/rtl/fdi_framer.sv}
out=$root/build/front/unit_framer
mkdir -p "$out"
sources=(
  "$root/tests/unit/framer/icg_model.sv"
  "$root/rtl/fdi_clock_gate.sv"
  "$root/rtl/fdi_conv_in.sv"
  "$framer"
  "$root/tests/unit/framer/framer_tb.sv"
)

# VERILATOR
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module framer_tb -Mdir "$out/obj" "${sources[@]}" > "$out/verilator_build.log" 2>&1 || {
  cat "$out/verilator_build.log"
  exit 1
}
"$out/obj/Vframer_tb" > "$out/verilator.log" 2>&1 || true
grep -v '^- ' "$out/verilator.log"

# ICARUS
iverilog -g2012 -o "$out/framer_tb.vvp" "${sources[@]}" > "$out/icarus_build.log" 2>&1 || {
  cat "$out/icarus_build.log"
  exit 1
}
vvp -n "$out/framer_tb.vvp" > "$out/icarus.log" 2>&1 || true
grep -v '\$finish called' "$out/icarus.log"

grep -q ' passed, 0 failed$' "$out/verilator.log"
grep -q ' passed, 0 failed$' "$out/icarus.log"
