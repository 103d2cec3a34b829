# NORTH EDGE PINS
# Lane-major, west to east: each lane's offset, mask and operand bits share
# about 5 um of edge. The request and operand control bits sit between
# lanes 15 and 16.
set north_pins {}
for { set lane 0 } { $lane < 32 } { incr lane } {
  if { $lane == 16 } {
    lappend north_pins req_valid {*}[bus_bits req_warp 0 5] {*}[bus_bits req_slot 0 3] req_ready \
      opnd_valid opnd_last opnd_late {*}[bus_bits opnd_warp 0 5]
  }
  lappend north_pins {*}[bus_bits req_offset [expr {16 * $lane}] [expr {16 * $lane + 15}]] \
    "req_mask\[$lane\]" \
    {*}[bus_bits opnd_data [expr {32 * $lane}] [expr {32 * $lane + 31}]] \
    "opnd_mask\[$lane\]"
}

# SOUTH EDGE PINS
# Link window at the middle of the inner edge, with the clock at its centre,
# and the scan pins beside it.
set link_pins [concat \
  [bus_bits l1_rsp_data 0 127] \
  l1_req_valid [bus_bits l1_req_line 0 14] [bus_bits l1_req_tag 0 2] l1_credit \
  hold rebind hold_ack rst_n clk \
  l1_rsp_valid [bus_bits l1_rsp_tag 0 2] \
  [bus_bits l1_rsp_data 128 255]]
set scan_pins [concat scan_enable [bus_bits scan_in 0 7] [bus_bits scan_out 0 7]]

# OUTLINE
# A 2:1 rectangle at 46% starting utilization of standard cells and macros,
# unless the north edge needs more length for its pins, two M5 tracks each.
set utilization 0.46
set margin 1.08
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set area_width [expr {sqrt(2.0 * $core_area) + 2 * $margin}]
set pin_width [expr {[llength $north_pins] * 2 * 0.048 + 8.0}]
set die_width [grid_up [expr {max($area_width, $pin_width)}] 0.432]
set die_height [grid_up [expr {$die_width / 2.0}] 0.54]
puts [format "OUTLINE ccu_quadrant: cells %.1f um2 + macros %.1f um2 at %.0f%% -> %.1f um2 of core" \
  $cell_area $macro_area [expr {100 * $utilization}] $core_area]
puts [format "OUTLINE ccu_quadrant: width %.2f um by area, %.2f um by %d north pins; die %.3f x %.3f um" \
  $area_width $pin_width [llength $north_pins] $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set center [expr {$die_width / 2.0}]

# MACROS
# Both L0 data macros sit on the inner (south) edge either side of the
# centre with their pins facing it, and the tag macro stands between them
# above the link registers. The channel keeps at least 14 um of row on each side of the tag
# and its 2 um halo.
set channel 44.0
set link_rows 14.0
lassign [macro_size fakeram7_64x256] data_width data_height
lassign [macro_size fakeram_32x46] tag_width tag_height
lassign [macro_insts fakeram7_64x256] data_left data_right
place_macro -macro_name $data_left -orientation MY \
  -location [list [expr {$center - $channel / 2.0 - $data_width}] $core_y0]
place_macro -macro_name $data_right -orientation R0 \
  -location [list [expr {$center + $channel / 2.0}] $core_y0]
place_macro -macro_name [lindex [macro_insts fakeram_32x46] 0] -orientation R0 \
  -location [list [expr {$center - $tag_width / 2.0}] [expr {$core_y0 + $link_rows}]]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
    puts "MACRO [$inst getName] [$inst getOrient] [[$inst getBBox] xMin] [[$inst getBBox] yMin]"
  }
}

# PINS
# The lanes spread over the whole north edge, 4 um clear of the corners.
place_edge_pins $north_pins north M5 $center [expr {$die_width - 8.0}]
set window [place_edge_pins $link_pins south M5 $center 0]
place_edge_pins $scan_pins south M5 [expr {$center - $window / 2.0 - 4.0}] 0
