# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram Liberty views are typical only, so the L0 macros carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46}]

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

# SCHEDULER REQUEST
set request [get_ports {req_valid req_warp* req_slot* req_offset* req_mask*}]
set_input_delay {*}$outside -max 450 $request
set_input_delay {*}$outside -min 0 $request
set_output_delay {*}$outside -max 500 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# OPERANDS
set operands [get_ports {opnd_valid opnd_last opnd_late opnd_warp* opnd_mask* opnd_data*}]
set_output_delay {*}$outside -max 500 $operands
set_output_delay {*}$outside -min 0 $operands

# L1 LINK
set link_in [get_ports {l1_credit l1_rsp_valid l1_rsp_tag* l1_rsp_data*}]
set link_out [get_ports {l1_req_valid l1_req_line* l1_req_tag*}]
set_input_delay {*}$outside -max 250 $link_in
set_input_delay {*}$outside -min 0 $link_in
set_output_delay {*}$outside -max 250 $link_out
set_output_delay {*}$outside -min 0 $link_out

# DRAIN AND RESET
set control_in [get_ports {rst_n hold rebind}]
set_input_delay {*}$outside -max 250 $control_in
set_input_delay {*}$outside -min 0 $control_in
set_output_delay {*}$outside -max 250 [get_ports hold_ack]
set_output_delay {*}$outside -min 0 [get_ports hold_ack]

# SCAN
set scan_inputs [get_ports {scan_enable scan_in*}]
set_input_delay {*}$outside -max 2000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
