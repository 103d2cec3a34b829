#!/bin/bash
source "$(dirname "$0")/fault_common.sh"
source_db=${1:-build/flow/ccu_top/place.odb}
# The level is the one whose flow folder holds the database.
level=${LEVEL:-$(basename "$(dirname "$source_db")")}
work=build/checks-layout/faults/vt_mix
mkdir -p "$work"

# BAD INPUT
# Two of every five LVT cells are swapped to the SLVT cell of the same
# function, about 40% of the level.
cat > "$work/build.tcl" <<'TCL'
read_db $::env(SOURCE)
set db [ord::get_db]
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] || [[$inst getMaster] getType] != "CORE" || ![regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> stem] } {
    continue
  }
  if { [incr index] % 5 >= 2 } { continue }
  set slvt [$db findMaster ${stem}_ASAP7_75t_SL]
  if { $slvt != "NULL" && [$inst swapMaster $slvt] } {
    incr swapped
  }
}
puts "BUILT $swapped cells swapped to SLVT"
write_db $::env(BROKEN)
TCL

# CONTROL AND FAULT
run_check "$work/control.log" env LEVEL=$level DB="$source_db" openroad -exit -no_init -threads 2 scripts/checks/vt_mix.tcl
expect_pass "vt_mix control" vt_mix: "$work/control.log"
if build_input "vt_mix slvt" "$work/build.tcl" "$source_db" "$work/slvt.odb"; then
  run_check "$work/slvt.log" env LEVEL=$level DB="$work/slvt.odb" openroad -exit -no_init -threads 2 scripts/checks/vt_mix.tcl
  expect_failure "vt_mix slvt" $? vt_mix: "$work/slvt.log"
fi
exit $((missed > 0))
