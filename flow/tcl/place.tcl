source flow/tcl/setup.tcl
load_design $out/global.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE KITS AND SCAN CHAINS
source flow/tcl/spares.tcl
source flow/tcl/scan_stitch.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
stage_time repair_design $stage_start

# LEGALIZATION
detailed_placement
stage_time detailed_placement $stage_start

# SETUP REPAIR
# Sizing, buffering and LVT to SLVT swaps on the failing paths only, then
# legalization of what moved.
estimate_parasitics -placement
repair_timing -setup -repair_tns 50
stage_time repair_timing $stage_start

# LATE SPARE KITS
source flow/tcl/spares.tcl
detailed_placement
check_placement -verbose

# SUPPLIES
# Repair buffers and spare cells are newer than the power grid's connection.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Spare cells are dont_touch, which global_connect passes over, so their
# supply pins are joined directly with the mark lifted for the moment.
set block [ord::get_db_block]
set supply_nets [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
foreach inst [$block getInsts] {
  if { ![$inst isDoNotTouch] } { continue }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { [dict exists $supply_nets $type] && [$iterm getNet] == "NULL" } {
      $inst setDoNotTouch 0
      $iterm connect [dict get $supply_nets $type]
      $inst setDoNotTouch 1
    }
  }
}

# REPORTS
source flow/tcl/report.tcl
write_db $out/place.odb
write_verilog $out/place.v
stage_time place $stage_start
