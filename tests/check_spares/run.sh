#!/bin/bash
# Bad-input check of scripts/check_spares.py: the database is written as DEF
# and four copies are spoilt, one spare moved by a site, one removed, one
# gate input taken off its tie onto a rail and one gate output connected.
# The faithful DEF must pass and every spoilt one must fail for its reason.
# Usage: tests/check_spares/run.sh [ODB [LIST]], default the build's
# 6_final.odb of the 1.0 GHz grade and views/spares.csv.
set -eo pipefail
cd "$(dirname "$0")/../.."
ODB=$(realpath "${1:-build/flow/results/asap7/chengde_fdi/base/6_final.odb}")
LIST=${2:-views/spares.csv}
WORK=build/tests/check_spares
mkdir -p $WORK
[[ -f $ODB && -f $LIST ]] || { echo "FAIL no $ODB or $LIST"; exit 1; }
echo "read_db {$ODB}; write_def {$WORK/original.def}" > $WORK/write.tcl
openroad -no_init -no_splash -exit $WORK/write.tcl > $WORK/openroad.log 2>&1

python3 - $WORK <<'PY'
import re, sys
work = sys.argv[1]
text = open(f"{work}/original.def").read()

def spoil(name, pattern, replace):
    spoilt, count = re.subn(pattern, replace, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"FAIL could not make the {name} copy")
    open(f"{work}/{name}.def", "w").write(spoilt)

spoil("moved", r"^(\s*- spare_00_nand0 \S+ \+ \w+ \( )(\d+)", lambda m: f"{m[1]}{int(m[2]) + 54}")
spoil("removed", r"^\s*- spare_00_xor0 \S+ .*?;\n", "")
text_rail = text
spoil("rail", r" \( spare_00_nor0 A \)", "")
text = open(f"{work}/rail.def").read()
spoil("rail", r"^(\s*- VSS \( PIN VSS \))", lambda m: f"{m[1]} ( spare_00_nor0 A )")
text = text_rail
spoil("driving", r"^(\s*- spare_00_low \( .*?)\n", lambda m: f"{m[1]} ( spare_00_inv0 Y )\n")
PY

status=0
expect() {
  local copy=$1 reason=$2
  if python3 scripts/check_spares.py $WORK/$copy.def $LIST > $WORK/$copy.log 2>&1; then
    echo "FAIL check_spares passed the $copy copy"; status=1
  elif ! grep -q -- "$reason" $WORK/$copy.log; then
    echo "FAIL check_spares failed the $copy copy without '$reason'"; status=1
  else
    echo "ok   $copy copy fails: $(grep -m1 -- "$reason" $WORK/$copy.log | sed 's/^ *//')"
  fi
}
if python3 scripts/check_spares.py $WORK/original.def $LIST > $WORK/original.log 2>&1; then
  echo "ok   original passes"
else
  echo "FAIL check_spares fails the faithful DEF"; tail -5 $WORK/original.log; status=1
fi
expect moved "spare_00_nand0 moved"
expect removed "spare_00_xor0 was removed"
expect rail "spare_00_nor0/A is not on a tie"
expect driving "spare_00_inv0/Y drives"
[[ $status == 0 ]] && echo "PASS check_spares fails every spoilt copy" || echo "FAIL"
exit $status
