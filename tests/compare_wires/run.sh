#!/bin/bash
# Bad-input check of scripts/compare_wires.py, through a database: a routed
# database is written as DEF, one point of one net's routing is moved by one
# M2 pitch in a copy, both are read back into databases, written again and
# compared with the original. The faithful copy must pass and the moved one
# must fail. Usage: tests/compare_wires/run.sh [ODB], default the build's
# 5_3_fillcell.odb; needs the flow's vars.sh (make vars).
set -eo pipefail
cd "$(dirname "$0")/../.."
ROOT=$PWD
BASE=build/flow/objects/asap7/chengde_fdi/base
ODB=$(realpath "${1:-build/flow/results/asap7/chengde_fdi/base/5_3_fillcell.odb}")
WORK=$ROOT/build/tests/compare_wires
mkdir -p "$WORK"
[[ -f $BASE/vars.sh && -f $ODB ]] || { echo "FAIL no $BASE/vars.sh or $ODB"; exit 1; }
source $BASE/vars.sh
run() { (cd "$FLOW_HOME" && openroad -no_init -no_splash -threads 4 -exit "$@" > "$WORK/openroad.log" 2>&1); }
def_of() { WRITE_DEF_ODB=$1 WRITE_DEF_OUT=$2 run "$ROOT/flow/write_def.tcl"; }

def_of "$ODB" "$WORK/original.def"
# The first routed point of the first signal net with one, moved 36 nm in x
python3 - "$WORK/original.def" "$WORK/moved.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("\nNETS ")
match = re.compile(r"(ROUTED M\d+ \( )(\d+)( \d+)").search(text, start)
if not match:
    sys.exit("FAIL no routed net in the DEF")
moved = text[:match.start(2)] + str(int(match.group(2)) + 36) + text[match.end(2):]
open(sys.argv[2], "w").write(moved)
PY
cat > "$WORK/read_def.tcl" <<TCL
foreach lef [concat \$::env(TECH_LEF) \$::env(SC_LEF) \$::env(ADDITIONAL_LEFS)] { read_lef \$lef }
read_def \$::env(READ_DEF_IN)
write_db \$::env(READ_DEF_OUT)
TCL
status=0
for copy in original moved; do
  READ_DEF_IN=$WORK/$copy.def READ_DEF_OUT=$WORK/$copy.odb run "$WORK/read_def.tcl"
  def_of "$WORK/$copy.odb" "$WORK/$copy.again.def"
  if python3 scripts/compare_wires.py "$WORK/original.def" "$WORK/$copy.again.def"; then verdict=pass; else verdict=fail; fi
  want=$([[ $copy == original ]] && echo pass || echo fail)
  echo "$copy copy: compare_wires gave $verdict, expected $want"
  [[ $verdict == "$want" ]] || status=1
done
[[ $status == 0 ]] && echo "PASS compare_wires bad-input check" || echo "FAIL compare_wires bad-input check"
exit $status
