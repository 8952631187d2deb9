#!/bin/bash
set -eo pipefail
cd "$(dirname "$0")/../.."
[[ $# == 2 ]] || { echo "FAIL usage: tests/base_digest/run.sh ODB DIGEST"; exit 1; }
[[ -f $1 && -f $2 ]] || { echo "FAIL no $1 or $2"; exit 1; }
ODB=$(realpath "$1")
DIGEST=$(realpath "$2")
WORK=$(mktemp -d)
trap 'rm -rf "$WORK"' EXIT
cp "$ODB" "$WORK/copy.odb"
status=0

# FAITHFUL COPY
if python3 scripts/base_digest.py "$WORK/copy.odb" --compare "$DIGEST" > "$WORK/faithful.log" 2>&1; then
  echo "ok   the faithful copy passes: $(tail -1 "$WORK/faithful.log")"
else
  echo "FAIL base_digest fails the faithful copy"; tail -5 "$WORK/faithful.log"; status=1
fi

# ONE CELL MOVED
# The first standard cell of the block that is no fill, tap or decap cell
# moves one site east, so the copy differs from the base in one place only.
cat > "$WORK/move.tcl" <<'TCL'
read_db $::env(MOVE_ODB)
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE" && ![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site_width}] $y
    puts "moved [$inst getName] $master from $x $y to [expr {$x + $site_width}] $y"
    write_db $::env(MOVE_ODB)
    exit 0
  }
}
puts "no standard cell to move"
exit 1
TCL
if ! MOVE_ODB=$WORK/copy.odb openroad -no_init -no_splash -threads 1 -exit "$WORK/move.tcl" > "$WORK/move.log" 2>&1; then
  echo "FAIL could not move a cell"; tail -5 "$WORK/move.log"; exit 1
fi
moved=$(grep -m1 "^moved " "$WORK/move.log") || { echo "FAIL could not move a cell"; exit 1; }
master=$(echo "$moved" | cut -d ' ' -f 3)
echo "     $moved"
if python3 scripts/base_digest.py "$WORK/copy.odb" --compare "$DIGEST" > "$WORK/moved.log" 2>&1; then
  echo "FAIL base_digest passes the copy with a moved cell"; status=1
elif ! grep -q "differs: master $master:" "$WORK/moved.log"; then
  echo "FAIL base_digest fails the moved copy without naming $master"; cat "$WORK/moved.log"; status=1
else
  echo "ok   the moved copy fails:"
  sed 's/^/     /' "$WORK/moved.log"
fi

[[ $status == 0 ]] && echo "PASS base_digest fails on a cell moved by one site" || echo "FAIL"
exit $status
