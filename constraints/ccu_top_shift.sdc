# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# scan_enable is left free in shift mode rather than held at 1, so that its
# own tree to the scan flops and the clock-gate test pins is timed against
# its budget below. Both inputs of every scan mux are then timed at the scan
# clock, the shift path among them.

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SCHEDULER REQUESTS
set request [get_ports {q*_req_valid q*_req_warp* q*_req_slot* q*_req_offset* q*_req_mask*}]
set_input_delay {*}$outside -max 400 $request
set_input_delay {*}$outside -min 0 $request
set_output_delay {*}$outside -max 450 [get_ports q*_req_ready]
set_output_delay {*}$outside -min 0 [get_ports q*_req_ready]

# OPERANDS
set operands [get_ports {q*_opnd_valid q*_opnd_last q*_opnd_late q*_opnd_warp* q*_opnd_mask* q*_opnd_data*}]
set_output_delay {*}$outside -max 450 $operands
set_output_delay {*}$outside -min 0 $operands

# CONFIGURATION AND RESET
set configuration_in [get_ports {cfg_valid cfg_packet* rst_n}]
set configuration_out [get_ports {cfg_ready cfg_rsp_valid cfg_rsp_data*}]
set_input_delay {*}$outside -max 500 $configuration_in
set_input_delay {*}$outside -min 0 $configuration_in
set_output_delay {*}$outside -max 550 $configuration_out
set_output_delay {*}$outside -min 0 $configuration_out

# FILL
set fill_in [get_ports {fill_req_ready fill_rsp_valid fill_rsp_id* fill_rsp_data*}]
set fill_out [get_ports {fill_req_valid fill_req_id* fill_req_line* fill_rsp_ready}]
set_input_delay {*}$outside -max 550 $fill_in
set_input_delay {*}$outside -min 0 $fill_in
set_output_delay {*}$outside -max 550 $fill_out
set_output_delay {*}$outside -min 0 $fill_out

# SCAN
set scan_inputs [get_ports {scan_enable scan_in*}]
set_input_delay {*}$outside -max 2000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
