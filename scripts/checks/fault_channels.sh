#!/bin/bash
source "$(dirname "$0")/fault_common.sh"
source_db=${1:-build/flow/ccu_top/place.odb}
work=build/checks-layout/faults/channels
mkdir -p "$work"

# BAD INPUT
# The central partition moves 4 um north, which widens its south channels to
# about 13.6 um.
cat > "$work/build.tcl" <<'TCL'
read_db $::env(SOURCE)
set block [ord::get_db_block]
set central [$block findInst u_central]
lassign [$central getLocation] x y
$central setPlacementStatus PLACED
$central setLocation $x [expr {$y + 4 * [$block getDbUnitsPerMicron]}]
puts "BUILT u_central moved from y [expr {$y / 1000.0}] to [expr {[lindex [$central getLocation] 1] / 1000.0}] um"
$central setPlacementStatus FIRM
write_db $::env(BROKEN)
TCL

# CONTROL AND FAULT
run_check "$work/control.log" env DB="$source_db" openroad -exit -no_init -threads 2 scripts/checks/channels.tcl
expect_pass "channels control" channels/u_central-u_quadrant_2: "$work/control.log"
if build_input "channels moved" "$work/build.tcl" "$source_db" "$work/moved.odb"; then
  run_check "$work/moved.log" env DB="$work/moved.odb" openroad -exit -no_init -threads 2 scripts/checks/channels.tcl
  expect_failure "channels moved" $? channels/u_central-u_quadrant_2: "$work/moved.log"
fi
exit $((missed > 0))
