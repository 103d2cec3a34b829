# OUTLINE
# Two quadrant rows with the central partition between them, port strips
# along the north and south edges for the port buffers, and channels under
# 10 um between partitions. Partition origins stay on a 0.432 um grid, so
# that their pins land on the top's tracks.
lassign [macro_size ccu_quadrant] quadrant_width quadrant_height
lassign [macro_size ccu_central] central_width central_height
set strip 5.0
set channel 9.936
set die_width [expr {2 * $quadrant_width + $channel}]
set die_height [grid_up [expr {2 * ($strip + $quadrant_height + 9.5) + $central_height}] 0.54]
set channel_y [expr {($die_height - 2 * ($strip + $quadrant_height) - $central_height) / 2.0}]
puts [format "OUTLINE ccu_top: quadrants %.3f x %.3f um, central %.3f x %.3f um; die %.3f x %.3f um, channels %.3f and %.3f um" \
  $quadrant_width $quadrant_height $central_width $central_height $die_width $die_height $channel $channel_y]

# Rows stop two rails short of the north and south die edges, where the
# rails could not take vias.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0.54 $die_width [expr {$die_height - 0.54}]]
source $platform/openRoad/make_tracks.tcl

# PARTITIONS
# Quadrants 0 and 1 face north (R0), 2 and 3 face south, mirrored about the
# x axis (MX), so all four link windows face the central partition.
set north_y [expr {$die_height - $strip - $quadrant_height}]
set east_x [expr {$quadrant_width + $channel}]
set central_x [expr {floor(($die_width - $central_width) / 2.0 / 0.432) * 0.432}]
set central_y [expr {floor(($strip + $quadrant_height + $channel_y) / 0.048) * 0.048}]
place_macro -macro_name u_quadrant_0 -orientation R0 -location [list 0 $north_y]
place_macro -macro_name u_quadrant_1 -orientation R0 -location [list $east_x $north_y]
place_macro -macro_name u_quadrant_2 -orientation MX -location [list 0 $strip]
place_macro -macro_name u_quadrant_3 -orientation MX -location [list $east_x $strip]
place_macro -macro_name u_central -orientation R0 -location [list $central_x $central_y]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
    puts "MACRO [$inst getName] [$inst getOrient] [[$inst getBBox] xMin] [[$inst getBBox] yMin]"
  }
}

# The vertical channels between quadrants are too narrow for taps.
foreach y [list $strip $north_y] {
  odb::dbBlockage_create $block [expr {round($quadrant_width * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round($east_x * $dbu)}] [expr {round(($y + $quadrant_height) * $dbu)}]
}

# SCHEDULER PORTS
# Each scheduler and operand port sits on the die edge straight above (or
# below) the quadrant pin that it feeds, so the port buffer and the wire
# stay in the port strip.
set die [$block getDieArea]
set quadrant_edges {0 north 1 north 2 south 3 south}
set placed_ports 0
dict for {quadrant edge} $quadrant_edges {
  set inst [$block findInst u_quadrant_$quadrant]
  foreach term [$inst getITerms] {
    set pin_name [[$term getMTerm] getName]
    if { ![regexp {^(req|opnd)_} $pin_name] } { continue }
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$edge == "north" ? [$die yMax] / double($dbu) : [$die yMin] / double($dbu)}]
    place_pin -pin_name q${quadrant}_$pin_name -layer M5 -location [list $x $y] \
      -pin_size {0.024 0.4} -force_to_die_boundary -placed_status
    incr placed_ports
  }
}
puts "FLOORPLAN ccu_top: $placed_ports scheduler and operand ports over their quadrant pins"

# SCAN PORTS OF THE QUADRANTS
# Quadrant N's chains, scan_in and scan_out [8N+7:8N], beside that quadrant.
dict for {quadrant edge} {0 west 1 east 2 west 3 east} {
  set inst [$block findInst u_quadrant_$quadrant]
  set box [$inst getBBox]
  set first [expr {8 * $quadrant}]
  set pins [concat [bus_bits scan_in $first [expr {$first + 7}]] [bus_bits scan_out $first [expr {$first + 7}]]]
  place_edge_pins $pins $edge M4 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] 0
}

# WEST EDGE PORTS
# Configuration, fill, clock, reset and the central and top chains, south to
# north, in the band beside the central partition.
set west_pins [concat \
  scan_enable [bus_bits scan_in 32 43] [bus_bits scan_out 32 43] \
  [bus_bits fill_rsp_data 0 255] fill_rsp_valid fill_rsp_ready [bus_bits fill_rsp_id 0 1] \
  fill_req_valid fill_req_ready [bus_bits fill_req_id 0 1] [bus_bits fill_req_line 0 34] \
  clk rst_n \
  cfg_valid [bus_bits cfg_packet 0 63] cfg_ready cfg_rsp_valid [bus_bits cfg_rsp_data 0 31]]
place_edge_pins $west_pins west M4 [expr {$die_height / 2.0}] 0

