source flow/tcl/setup.tcl
load_design $out/global.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN CHAINS AND SCAN ENABLE
source flow/tcl/scan_stitch.tcl
source flow/tcl/scan_enable_tree.tcl

# ELECTRICAL REPAIR
# scan_enable is held by case analysis, which repair_design would honour by
# leaving its net alone, so the case analysis is lifted while it runs.
proc repair_electrical {} {
  estimate_parasitics -placement
  unset_case_analysis [get_ports scan_enable]
  repair_design
  set_case_analysis 0 [get_ports scan_enable]
  detailed_placement
}
repair_electrical
stage_time repair_design $stage_start

# SETUP REPAIR
# Sizing, buffering and LVT to SLVT swaps on the failing paths only.
estimate_parasitics -placement
repair_timing -setup -repair_tns 50
detailed_placement
stage_time repair_timing $stage_start

# SPARE KITS
# Kits go in once repair has added its buffers, so that those are served
# too. Splicing their flops into the chains stretches some chain nets, which
# another electrical repair mends, and any cell that it adds beyond reach
# gets a kit of its own.
source flow/tcl/spares.tcl
repair_electrical
source flow/tcl/spares.tcl
repair_electrical
# Repair buffers, scan-enable leaves and kits join the supplies here, so the
# placed database has no loose supply pin.
global_connect
check_placement -verbose

# Kits stay where they were legalized. Left PLACED, later legalizations
# spread a top kit's members over 18 um, and cells 7 um from its flop lay
# beyond 20 um of its farthest member (R09).
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } { $inst setPlacementStatus FIRM }
}

# REPORTS
source flow/tcl/report.tcl
write_db $out/place.odb
write_verilog $out/place.v
stage_time place $stage_start
