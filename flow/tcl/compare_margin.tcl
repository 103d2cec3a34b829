# REVISION B MARGIN
# Revision B puts one more term on the central partition's L1 compare path
# with a spare gate and metal alone, so the base keeps 50 ps of setup slack
# on it. While the flow repairs, every endpoint reached from an L1 tag macro
# takes 50 ps of setup uncertainty on top of the SDC's 30 ps.
proc hold_compare_margin {} {
  if { $::level != "ccu_central" } { return }
  set tag_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == "fakeram7_64x28" } {
      lappend tag_clocks [get_pins [$inst getName]/clk]
    }
  }
  set clock_pins [dict create]
  foreach path_end [find_timing_paths -from $tag_clocks -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock_pin [get_property $path_end endpoint_clock_pin]
    if { $clock_pin != "" } {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  set_clock_uncertainty -setup 80 [dict values $clock_pins]
  puts "MARGIN $::level: [dict size $clock_pins] endpoints of the L1 tag macros held to 50 ps of setup slack"
}
