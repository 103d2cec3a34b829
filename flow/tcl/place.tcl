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

# REPORTS
source flow/tcl/report.tcl
write_db $out/place.odb
write_verilog $out/place.v
stage_time place $stage_start
