source flow/tcl/setup.tcl
source flow/tcl/pins.tcl

load_design $out/synth.v

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [report_cell_counts synthesized] cell_area macro_area

# The outline counts every flop at the size of the scan twin that replaces it.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regsub {^DFFHQN(x[123])_} [$master getName] {SDFH\1_} scan_name] } {
    set twin [[ord::get_db] findMaster $scan_name]
    set cell_area [expr {$cell_area + ([$twin getWidth] * [$twin getHeight] - [$master getWidth] * [$master getHeight]) / double($dbu * $dbu)}]
  }
}
puts [format "OUTLINE %s: %.1f um2 of standard cells with scan flops" $level $cell_area]

# Sorted instance names of one macro master.
proc macro_insts { master_name } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc macro_size { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Rounds up to a multiple of a grid in um.
proc grid_up { value grid } {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# OUTLINE, MACROS AND PINS
source flow/tcl/floorplan_$level.tcl

# SCAN FLOPS AND CLOCK-GATE TEST ENABLES
source flow/tcl/scan_insert.tcl
report_cell_counts scan

# PORT BUFFERS
# Every port that switches gets a buffer of its level's own. scan_enable,
# held by case analysis, gets its tree after placement.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus NONE
  }
}

write_db $out/floorplan.odb
stage_time floorplan $stage_start
