#!/bin/bash
source "$(dirname "$0")/fault_common.sh"
source_db=${1:-build/flow/ccu_top/place.odb}
work=build/checks-layout/faults/m7_reservation
mkdir -p "$work"

# BAD INPUTS
# Grid track 3000 is reserved and 3001 is free.
# open: the obstruction on track 3000 is removed.
# wire: a signal wire runs 20 um along track 3000, with no via.
# via: an M6 signal wire ends in a via whose M7 pad sits on track 3000.
# free: the wire and via run on track 3001, which must pass.
cat > "$work/build.tcl" <<'TCL'
read_db $::env(SOURCE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set x [lindex [[$block findTrackGrid $m7] getGridX] 3000]
set y0 [expr {100 * $dbu}]
set y1 [expr {120 * $dbu}]

proc signal_wire {} {
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] == "SIGNAL" && [$net getWire] == "NULL" } {
      set wire [odb::dbWire_create $net]
      set encoder [odb::dbWireEncoder]
      $encoder begin $wire
      return [list $encoder [$net getName]]
    }
  }
}

switch $::env(MODE) {
  open {
    set removed 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if { [$box getTechLayer] == $m7 && [$box xMin] <= $x && [$box xMax] >= $x } {
        odb::dbObstruction_destroy $obstruction
        incr removed
      }
    }
    puts "BUILT $removed M7 obstructions removed at x [expr {$x / double($dbu)}] um"
  }
  wire - free {
    if { $::env(MODE) == "free" } {
      incr x [expr {[lindex [[$block findTrackGrid $m7] getGridX] 3001] - $x}]
    }
    lassign [signal_wire] encoder net
    $encoder newPath $m7 ROUTED
    $encoder addPoint $x $y0
    $encoder addPoint $x $y1
    if { $::env(MODE) == "free" } {
      $encoder addTechVia [$tech findVia VIA67]
    }
    $encoder end
    puts "BUILT $net routed on M7 at x [expr {$x / double($dbu)}] um"
  }
  via {
    lassign [signal_wire] encoder net
    $encoder newPath $m6 ROUTED
    $encoder addPoint [expr {$x - 2 * $dbu}] $y0
    $encoder addPoint $x $y0
    $encoder addTechVia [$tech findVia VIA67]
    $encoder end
    puts "BUILT $net reaches M7 by a via at x [expr {$x / double($dbu)}] um"
  }
}
write_db $::env(BROKEN)
TCL

# CONTROL AND FAULTS
check="openroad -python -exit -no_init -threads 2 scripts/checks/m7_reservation.py"
run_check "$work/control.log" env DB="$source_db" $check
expect_pass "m7_reservation control" m7_reservation/obstructions: "$work/control.log"
for fault in open:obstructions wire:wires via:wires free:wires; do
  mode=${fault%:*}
  item=m7_reservation/${fault#*:}:
  if build_input "m7_reservation $mode" "$work/build.tcl" "$source_db" "$work/$mode.odb" MODE=$mode; then
    run_check "$work/$mode.log" env DB="$work/$mode.odb" $check
    status=$?
    if [ $mode = free ]; then
      expect_pass "m7_reservation $mode" $item "$work/$mode.log"
    else
      expect_failure "m7_reservation $mode" $status $item "$work/$mode.log"
    fi
  fi
done
exit $((missed > 0))
