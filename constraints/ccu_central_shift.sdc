# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram Liberty views are typical only, so the L1 macros carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# MODE
# scan_enable is left free in shift mode rather than held at 1, so that its
# own tree to the scan flops and the clock-gate test pins is timed against
# its budget below. Both inputs of every scan mux are then timed at the scan
# clock, the shift path among them.

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# QUADRANT LINKS
set link_in [get_ports {link*_req_valid link*_req_line* link*_req_tag*}]
set link_out [get_ports {link*_credit link*_rsp_valid link*_rsp_tag* link*_rsp_data*}]
set_input_delay {*}$outside -max 250 $link_in
set_input_delay {*}$outside -min 0 $link_in
set_output_delay {*}$outside -max 250 $link_out
set_output_delay {*}$outside -min 0 $link_out

# PRELOAD
set preload_in [get_ports {pre_req_valid pre_req_line* preload_active}]
set_input_delay {*}$outside -max 250 $preload_in
set_input_delay {*}$outside -min 0 $preload_in
set_output_delay {*}$outside -max 250 [get_ports pre_credit]
set_output_delay {*}$outside -min 0 [get_ports pre_credit]

# BINDING TABLE AND REGISTERS
set table_in [get_ports {tbl_wr_valid tbl_wr_slot* tbl_wr_bound tbl_wr_base* tbl_wr_size* reg_rd_valid reg_rd_addr*}]
set table_out [get_ports {reg_rd_done reg_rd_data*}]
set_input_delay {*}$outside -max 250 $table_in
set_input_delay {*}$outside -min 0 $table_in
set_output_delay {*}$outside -max 250 $table_out
set_output_delay {*}$outside -min 0 $table_out

# FILL
set fill_in [get_ports {fill_rsp_valid fill_rsp_id* fill_rsp_data*}]
set fill_out [get_ports {fill_req_valid fill_req_id* fill_req_line*}]
set_input_delay {*}$outside -max 250 $fill_in
set_input_delay {*}$outside -min 0 $fill_in
set_output_delay {*}$outside -max 250 $fill_out
set_output_delay {*}$outside -min 0 $fill_out

# DRAIN AND RESET
set_input_delay {*}$outside -max 250 [get_ports {rst_n hold}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n hold}]
set_output_delay {*}$outside -max 250 [get_ports hold_ack]
set_output_delay {*}$outside -min 0 [get_ports hold_ack]

# SCAN
set scan_inputs [get_ports {scan_enable scan_in*}]
set_input_delay {*}$outside -max 2000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
