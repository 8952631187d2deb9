#!/bin/bash
# Runs the router and bank unit testbench on Verilator for each seed given (default 1 2 3), then on Icarus in four states.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
model=${MODEL_DIR:-$root/tb/models}
out=${OUT_DIR:-$root/build/bank/unit}
mkdir -p "$out"
cd "$root"

sources=(
  tests/unit/bank/icg_model.sv
  "$model/fakeregfile_128x64.v"
  "$rtl/fdi_clock_gate.sv"
  "$rtl/fdi_sram_2p.sv"
  "$rtl/fdi_bank_port.sv"
  "$rtl/fdi_bank.sv"
  "$rtl/fdi_router.sv"
  tests/unit/bank/bank_tb.sv
)

status=0

judge() {
  tail -n 12 "$1" | grep -v '^- '
  if [ "$(grep -v '\$finish' "$1" | grep -v '^- ' | tail -n 1)" != "BENCH PASS" ]; then
    echo "FAILED: $1"
    status=1
  fi
}

# TWO-STATE RUNS
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module bank_tb -Mdir "$out/obj" "${sources[@]}" > "$out/verilator.log" 2>&1 || {
  cat "$out/verilator.log"
  exit 1
}
seeds=${*:-1 2 3}
for seed in $seeds; do
  "$out/obj/Vbank_tb" +seed="$seed" > "$out/seed_$seed.log" 2>&1 || true
  judge "$out/seed_$seed.log"
done

# FOUR-STATE RUNS
iverilog -g2012 -o "$out/sram_model" tests/unit/bank/sram_model_tb.sv "$model/fakeregfile_128x64.v"
vvp -n "$out/sram_model" > "$out/sram_model.log" 2>&1 || true
judge "$out/sram_model.log"
iverilog -g2012 -o "$out/bank_four_state" -s bank_tb "${sources[@]}" > "$out/icarus.log" 2>&1 || {
  cat "$out/icarus.log"
  exit 1
}
vvp -n "$out/bank_four_state" +seed=1 > "$out/four_state.log" 2>&1 || true
judge "$out/four_state.log"

exit $status
