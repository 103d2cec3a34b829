#!/bin/bash
source "$(dirname "$0")/fault_common.sh"
level=ccu_quadrant
source_db=${1:-build/flow/$level/place.odb}
work=build/checks-layout/faults/spares
mkdir -p "$work"

# BAD INPUTS
# sparse: every kit in the west half is removed, so the cells near the west
#   edge lie beyond 20 um of a kit.
# heavy: seven copies of every kit are stacked on it, well over 4% of area.
# broken: one kit loses its NAND2.
# stubless: the wires of one kit's NAND2 output net are taken out, so its
#   pins lose their V1 cuts (routed databases only).
cat > "$work/build.tcl" <<'TCL'
read_db $::env(SOURCE)
set block [ord::get_db_block]
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set kits [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> kit function] } {
    dict lappend kits $kit $inst
  }
}
set first [lindex [lsort -integer [dict keys $kits]] 0]
set changed 0
# Kit cells and their chain nets are dont_touch, which bars removal.
proc remove_member { inst } {
  $inst setDoNotTouch 0
  foreach term [$inst getITerms] {
    if { [$term getNet] != "NULL" } { [$term getNet] setDoNotTouch 0 }
  }
  odb::dbInst_destroy $inst
}
switch $::env(MODE) {
  sparse {
    dict for {kit members} $kits {
      if { [lindex [[lindex $members 0] getLocation] 0] < $middle } {
        foreach member $members {
          remove_member $member
          incr changed
        }
      }
    }
  }
  heavy {
    set copy 100000
    dict for {kit members} $kits {
      for { set round 0 } { $round < 7 } { incr round } {
        incr copy
        foreach member $members {
          regexp {^spare_\d+_(\w+)$} [$member getName] -> function
          set twin [odb::dbInst_create $block [$member getMaster] spare_${copy}_$function]
          $twin setLocation {*}[$member getLocation]
          $twin setPlacementStatus PLACED
          incr changed
        }
      }
    }
  }
  broken {
    remove_member [$block findInst spare_${first}_nand2]
    incr changed
  }
  stubless {
    set net [[[$block findInst spare_${first}_nand2] findITerm Y] getNet]
    if { $net != "NULL" } {
      foreach special_wire [$net getSWires] {
        odb::dbSWire_destroy $special_wire
        incr changed
      }
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr changed
      }
    }
  }
}
puts "BUILT $::env(MODE), $changed kit cells or wires removed or added"
write_db $::env(BROKEN)
TCL

# CONTROL AND FAULTS
run_check "$work/control.log" env LEVEL=$level DB="$source_db" openroad -exit -no_init -threads 2 scripts/checks/spares.tcl
for item in kits area reach; do
  expect_pass "spares control" spares/$item: "$work/control.log"
done
faults="sparse:reach heavy:area broken:kits"
if grep -q '^SKIP spares/stubs' "$work/control.log"; then
  echo "SKIP fault spares stubless: $source_db has no signal wires, so the stub item is tried on routed databases only"
else
  expect_pass "spares control" spares/stubs: "$work/control.log"
  faults="$faults stubless:stubs"
fi
for fault in $faults; do
  mode=${fault%:*}
  item=${fault#*:}
  if build_input "spares $mode" "$work/build.tcl" "$source_db" "$work/$mode.odb" MODE=$mode; then
    run_check "$work/$mode.log" env LEVEL=$level DB="$work/$mode.odb" openroad -exit -no_init -threads 2 scripts/checks/spares.tcl
    expect_failure "spares $mode" $? spares/$item: "$work/$mode.log"
  fi
done
exit $((missed > 0))
