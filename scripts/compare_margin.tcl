source [file join [file dirname [info script]] timing_setup.tcl]

# L1 COMPARE PATH
# Revision B adds a term between the tag compare and the hold, deliver and
# fill-take terms, so every path that starts at an L1 tag macro must keep
# 50 ps of setup slack at SS in the base.
set margin 50.0
set tag_cells [get_cells -hierarchical -filter "ref_name == fakeram7_64x28" *]
if { [llength $tag_cells] == 0 } {
  puts "FAIL compare_margin: no fakeram7_64x28 tag macro in $level"
  exit 1
}
set tag_clocks [lmap cell $tag_cells { get_pins [get_full_name $cell]/clk }]
set ends [find_timing_paths -from $tag_clocks -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -sort_by_slack]
if { [llength $ends] == 0 } {
  puts "FAIL compare_margin: no timed path starts at the [llength $tag_cells] tag macros"
  exit 1
}

foreach end [lrange $ends 0 4] {
  puts [format "PATH %+.1f %s -> %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

set worst [get_property [lindex $ends 0] slack]
set text [format "worst setup slack at %s over %d endpoints reached from %d L1 tag macros is %+.1f ps (at least %.0f ps), at %s" \
  $corner [llength $ends] [llength $tag_cells] $worst $margin [get_full_name [get_property [lindex $ends 0] endpoint]]]
if { $worst >= $margin } {
  puts "PASS compare_margin: $text"
  exit 0
}
puts "FAIL compare_margin: $text"
exit 1
