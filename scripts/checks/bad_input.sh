#!/bin/sh
# Turn one macro of a placed database to R90 and expect the floorplan check to refuse it.

set -u
if [ $# -lt 3 ]; then
    echo "usage: bad_input.sh LEVEL DATABASE MACRO [SETTINGS]" >&2
    exit 2
fi
level=$1
database=$2
macro=$3
settings=${4:-flow/$level/setup.tcl}
out=build/constraints/bad
mkdir -p "$out"
bad=$out/$level.r90.odb

openroad -python -exit -no_splash -threads 1 scripts/checks/rotate_macro.py "$database" "$bad" "$macro" || exit 1
openroad -python -exit -no_splash -threads 1 scripts/checks/floorplan_targets.py "$level" "$bad" --settings "$settings" > "$out/$level.r90.log" 2>&1
status=$?
grep -E "^(FAIL|floorplan targets)" "$out/$level.r90.log"
if [ $status -eq 0 ]; then
    echo "bad input passed the check"
    exit 1
fi
if ! grep -qF "FAIL  placement $macro: R90" "$out/$level.r90.log"; then
    echo "the check failed, but not on the orientation of $macro"
    exit 1
fi
echo "bad input refused: $macro in R90"
