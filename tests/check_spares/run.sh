#!/bin/bash
# Bad-input check of scripts/check_spares.py: the database is written as DEF
# and five copies are spoilt, one spare moved by a site, one removed, one
# gate input taken off its tie onto a rail, one gate output connected and one
# flop taken off its chain. The faithful DEF must pass and every spoilt one
# must fail for its reason. With a list of used spares, the rail copy passes
# for the spare that it names, and a name that is no spare, a listed spare
# that is still free and a listed flop off its chain each fail.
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
spoil("unstitched", r" \( spare_00_flop0 SI \)", "")
PY

# USED SPARES
# An ECO's list exempts its spares from the ties alone
echo spare_00_nor0 > $WORK/used_nor0.txt
echo spare_00_flop0 > $WORK/used_flop0.txt
printf 'spare_00_nor0\nu_not_a_spare\n' > $WORK/used_unknown.txt

status=0
expect() {
  local copy=$1 reason=$2 used=$3
  local log=$WORK/$copy${used:+_$used}.log
  if python3 scripts/check_spares.py $WORK/$copy.def $LIST ${used:+--used $WORK/$used.txt} > $log 2>&1; then
    echo "FAIL check_spares passed the $copy copy${used:+ with $used}"; status=1
  elif ! grep -q -- "$reason" $log; then
    echo "FAIL check_spares failed the $copy copy${used:+ with $used} without '$reason'"; status=1
  else
    echo "ok   $copy copy${used:+ with $used} fails: $(grep -m1 -- "$reason" $log | sed 's/^ *//')"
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
if python3 scripts/check_spares.py $WORK/rail.def $LIST --used $WORK/used_nor0.txt > $WORK/rail_used_nor0.log 2>&1; then
  echo "ok   rail copy with used_nor0 passes"
else
  echo "FAIL check_spares fails the rail copy with spare_00_nor0 given as used"; tail -5 $WORK/rail_used_nor0.log; status=1
fi
expect rail "u_not_a_spare is given as used but is no spare" used_unknown
expect original "spare_00_nor0 is given as used but is still free" used_nor0
expect unstitched "spare_00_flop0 is not stitched" used_flop0
[[ $status == 0 ]] && echo "PASS check_spares fails every spoilt copy" || echo "FAIL"
exit $status
