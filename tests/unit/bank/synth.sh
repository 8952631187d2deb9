#!/bin/bash
# Synthesizes the router and one bank against the ASAP7 LVT SS library and times them with OpenSTA, before and after a quick placement.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/bank/synth
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
rm -rf "$build"
mkdir -p "$build/lib"
cd "$root"

for library in "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_LVT_SS_*.lib.gz; do
  zcat "$library" > "$build/lib/$(basename "$library" .gz)"
done
cp "$kit"/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib "$build/lib/"

status=0
for top in fdi_router fdi_bank; do
  (
    export UNIT_TOP=$top UNIT_BUILD=$build
    yosys -q -l "$build/${top}_yosys.log" -c tests/unit/bank/synth.tcl > /dev/null &&
      sta -no_init -no_splash -exit tests/unit/bank/sta.tcl > "$build/${top}_sta.log" 2>&1 &&
      openroad -no_init -no_splash -threads 1 -exit tests/unit/bank/place.tcl > "$build/${top}_place.log" 2>&1
  ) &
done
for job in $(jobs -p); do
  wait "$job" || status=1
done
for top in fdi_router fdi_bank; do
  grep -E "cells$|DFF|ICG" "$build/${top}_stat.txt" || status=1
  grep -E "^worst slack|^tns" "$build/${top}_sta.log" || status=1
  grep -E "^worst slack|^tns|^Design area" "$build/${top}_place.log" || status=1
done
exit $status
