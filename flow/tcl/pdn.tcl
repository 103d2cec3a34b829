source flow/tcl/setup.tcl
load_design $out/floorplan.odb

# TAPS
# The platform's TAPCELL serves as tap and endcap. Rows within 2 um of a
# macro are cut, and row pieces shorter than 14 um are removed, since they
# would get no tap.
tapcell -distance 25 -row_min_width 14 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# GRID
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
source flow/tcl/pdn_[expr {$level == "ccu_top" ? "top" : "partition"}].tcl
pdngen
if { $level == "ccu_top" } {
  set block [ord::get_db_block]
  source flow/tcl/pdn_stacks.tcl
  source flow/tcl/m7_reserve.tcl
}
check_power_grid -net VDD
check_power_grid -net VSS
report_cell_counts power

write_db $out/pdn.odb
stage_time pdn $stage_start
