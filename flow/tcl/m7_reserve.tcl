# M7 RESERVATION
# Every third M7 track carries SM dispatch buses over the CCU, so it is
# blocked for routing over the whole die. The grid was built first, because
# pdngen drops any via stack near an obstruction. The stacks are then
# checked against the free tracks here.
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set half_width [expr {[$m7 getWidth] / 2}]
set reserved_x {}
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  if { $index % 3 == 0 } {
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] \
      [expr {$x + $half_width}] [$die yMax]
    lappend reserved_x $x
  }
  incr index
}
set pitch [expr {[lindex $reserved_x 1] - [lindex $reserved_x 0]}]
set origin [lindex $reserved_x 0]
puts "PDN ccu_top: [llength $reserved_x] M7 tracks of $index reserved"

# Supply shapes on M7 must keep the layer's spacing from every reserved track.
set clearance [expr {$half_width + [$m7 getSpacing]}]
set conflicts 0
set stacks 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via == "NULL" } {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] via_x via_y
        set shapes {}
        foreach via_box [$via getBoxes] {
          if { [$via_box getTechLayer] == $m7 } {
            lappend shapes [list [expr {$via_x + [$via_box xMin]}] [expr {$via_x + [$via_box xMax]}]]
          }
        }
      } elseif { [$box getTechLayer] == $m7 } {
        set shapes [list [list [$box xMin] [$box xMax]]]
      } else {
        continue
      }
      foreach shape $shapes {
        lassign $shape x0 x1
        incr stacks
        set track [expr {$origin + round(double(($x0 + $x1) / 2 - $origin) / $pitch) * $pitch}]
        if { $x0 < $track + $clearance && $x1 > $track - $clearance } {
          incr conflicts
        }
      }
    }
  }
}
puts "PDN ccu_top: $stacks supply shapes on M7, $conflicts within spacing of a reserved track"
if { $conflicts > 0 } {
  error "supply shapes on reserved M7 tracks"
}
