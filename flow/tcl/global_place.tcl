source flow/tcl/setup.tcl
load_design $out/pdn.odb
set place_density [dict get {ccu_quadrant 0.60 ccu_central 0.60 ccu_top 0.60} $level]

# The top's cells fill 5% of its core, in strips and channels a few microns
# wide. The default bins (0.2 um2) never let the spreading converge there,
# so bins of about 3 um are used.
set bins [dict get {ccu_quadrant {} ccu_central {} ccu_top {-bin_grid_count 128}} $level]
global_placement -timing_driven -routability_driven -density $place_density {*}$bins

write_db $out/global.odb
stage_time global_place $stage_start
