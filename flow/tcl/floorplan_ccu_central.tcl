# LINK WINDOWS
# Quadrant N's link pins sit near the corner that faces it: 0 north-west,
# 1 north-east, 2 south-west, 3 south-east.
proc link_pins { quadrant } {
  set link link$quadrant
  return [concat \
    [bus_bits ${link}_rsp_data 0 127] \
    ${link}_req_valid [bus_bits ${link}_req_line 0 14] [bus_bits ${link}_req_tag 0 2] ${link}_credit \
    ${link}_rsp_valid [bus_bits ${link}_rsp_tag 0 2] \
    [bus_bits ${link}_rsp_data 128 255]]
}

# WEST EDGE PINS
# Fill port, binding table, register reads, preload, drain, clock, reset and
# scan, south to north.
set west_pins [concat \
  scan_enable [bus_bits scan_in 0 7] [bus_bits scan_out 0 7] \
  [bus_bits fill_rsp_data 0 255] fill_rsp_valid [bus_bits fill_rsp_id 0 1] \
  fill_req_valid [bus_bits fill_req_id 0 1] [bus_bits fill_req_line 0 34] \
  clk rst_n hold hold_ack preload_active \
  pre_req_valid [bus_bits pre_req_line 0 14] pre_credit \
  tbl_wr_valid [bus_bits tbl_wr_slot 0 3] tbl_wr_bound [bus_bits tbl_wr_base 0 34] [bus_bits tbl_wr_size 0 11] \
  reg_rd_valid [bus_bits reg_rd_addr 0 7] reg_rd_done [bus_bits reg_rd_data 0 31]]

# MACRO ROW
# The eight data macros stand in one row across the middle as four facing
# pairs (MY then R0), each with its tag macro and logic in the channel
# between their pins, and neighbouring pairs meet back to back. With four
# L1 banks a pair is a bank, and with two it is the half of a bank that
# set[6] selects. The channel keeps 14 um of row beside the 2 um halos. The
# row is flush with the east side of the core, leaving its west side to the
# fill and table logic.
set pairs [expr {[llength [macro_insts fakeram_256x128]] / 2}]
set channel 20.0
set west_rows 19.0
lassign [macro_size fakeram_256x128] data_width data_height
lassign [macro_size fakeram7_64x28] tag_width tag_height
set row_width [expr {$pairs * (2 * $data_width + $channel)}]

# OUTLINE
# A 2:1 rectangle at 52% starting utilization, unless the macro row needs
# more width.
set utilization 0.52
set margin 1.08
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set area_width [expr {sqrt(2.0 * $core_area) + 2 * $margin}]
set row_limit [expr {$row_width + $west_rows + 2 * $margin}]
set die_width [grid_up [expr {max($area_width, $row_limit)}] 0.432]
set die_height [grid_up [expr {$die_width / 2.0}] 0.54]
puts [format "OUTLINE ccu_central: cells %.1f um2 + macros %.1f um2 at %.0f%% -> %.1f um2 of core" \
  $cell_area $macro_area [expr {100 * $utilization}] $core_area]
puts [format "OUTLINE ccu_central: width %.2f um by area, %.2f um by the macro row; die %.3f x %.3f um" \
  $area_width $row_limit $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_x1 [expr {[$core xMax] / double($dbu)}]

# MACROS
# Data macros pair up in name order, and tag macros follow in name order. A tag
# macro sits just above its channel, next to the data macros' address pins
# at their top. It keeps R0, because its supply pins are M4 bars that meet
# the M5 straps only when horizontal.
set data_macros [macro_insts fakeram_256x128]
set tag_macros [macro_insts fakeram7_64x28]
set row_y [expr {round(($die_height - $data_height) / 2.0 / 0.27) * 0.27}]
set x [expr {$core_x1 - $row_width}]
for { set pair 0 } { $pair < $pairs } { incr pair } {
  place_macro -macro_name [lindex $data_macros [expr {2 * $pair}]] -orientation MY -location [list $x $row_y]
  place_macro -macro_name [lindex $tag_macros $pair] -orientation R0 \
    -location [list [expr {$x + $data_width + ($channel - $tag_width) / 2.0}] \
                    [expr {$row_y + $data_height + 2.16}]]
  place_macro -macro_name [lindex $data_macros [expr {2 * $pair + 1}]] -orientation R0 \
    -location [list [expr {$x + $data_width + $channel}] $row_y]
  set x [expr {$x + 2 * $data_width + $channel}]
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
    puts "MACRO [$inst getName] [$inst getOrient] [[$inst getBBox] xMin] [[$inst getBBox] yMin]"
  }
}

# PINS
place_edge_pins [link_pins 0] north M5 [expr {$die_width / 8.0}] 0
place_edge_pins [link_pins 1] north M5 [expr {$die_width * 7.0 / 8.0}] 0
place_edge_pins [link_pins 2] south M5 [expr {$die_width / 8.0}] 0
place_edge_pins [link_pins 3] south M5 [expr {$die_width * 7.0 / 8.0}] 0
place_edge_pins $west_pins west M4 [expr {$die_height / 2.0}] 0
