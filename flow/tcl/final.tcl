source flow/tcl/setup.tcl
set ::clock_tree_built 1
load_design $out/close.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HAND-OFF FILES
# Written ahead of extraction, which drops the router's patches.
global_connect
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v

# EXTRACTION
# One SPEF a corner, read back into its own corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach view_corner $corners {
  read_spef -corner $view_corner $out/final.spef
}
# The SDC picks the port budgets' reference register when it is read, so it
# is read again on the extracted layout, as sign-off reads it.
read_sdc [sdc_file func]
set_propagated_clock [all_clocks]

# REPORTS
report_cell_counts final
foreach view_corner $corners {
  puts [format "TIMING %s final %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $level $view_corner \
    [sta::worst_slack -max -corner $view_corner] [sta::total_negative_slack -max -corner $view_corner] \
    [sta::worst_slack -min -corner $view_corner] [sta::total_negative_slack -min -corner $view_corner]]
}
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $out/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $out/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_drv.rpt
report_clock_skew > $out/final_skew.rpt
report_clock_latency > $out/final_latency.rpt

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } { continue }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } { incr slvt }
}
puts [format "VT %s: %d of %d cells SLVT (%.1f%%)" $level $slvt $cells [expr {100.0 * $slvt / $cells}]]

# PICTURE
save_image -resolution [expr {[[$block getDieArea] dx] / $dbu / 1600.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} $out/final.png
stage_time final $stage_start
