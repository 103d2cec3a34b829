# Hold repair runs with the scan enable free, so that shift paths get their
# delay too, and with the HB delay cells, which the pin-crowding rule bars
# elsewhere: one of them replaces three or four buffers.
proc repair_hold { margin } {
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  unset_case_analysis [get_ports scan_enable]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent 40
  set_dont_use $delay_cells
  set_case_analysis 0 [get_ports scan_enable]
}
