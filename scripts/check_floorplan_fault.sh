#!/bin/bash
# The floorplan check must fail on a copy of the placed database with one macro turned.
set -u
level=$1
db=${2:-build/flow/$level/place.odb}
work=build/checks/$level
mkdir -p "$work"
broken=$work/rotated_macro.odb

if ! DB=$db BROKEN=$broken openroad -exit -no_init -threads 4 scripts/rotate_macro.tcl > "$work/rotate.log" 2>&1; then
  echo "FAIL fault: could not write a rotated copy of $db (see $work/rotate.log)"
  exit 1
fi
grep ROTATED "$work/rotate.log"

LEVEL=$level DB=$broken SYNTH=$(dirname "$db")/synth.v \
  openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl > "$work/rotated_check.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q '^FAIL macros:' "$work/rotated_check.log"; then
  echo "PASS fault: the check fails on a rotated macro ($(grep '^FAIL macros:' "$work/rotated_check.log"))"
  exit 0
fi
echo "FAIL fault: the check gave status $status on a rotated macro, without FAIL macros (see $work/rotated_check.log)"
exit 1
