# PARTITION STACK CUTS
# pdngen splits a partition stack's V6 and V7 into single cuts, one on
# every third M7 track, whatever -max_rows says. The M6 pin is 288 nm tall,
# so each split is made a column of three cuts 80 nm apart, which takes the
# stack's V6 and V7 resistance to a third (drop at the partitions 2.82% to
# 2.27% in an own estimate with sign-off's layer resistances).
set tech [ord::get_db_tech]
set block [ord::get_db_block]
# The lower metal of each column follows the M6_M7 and M7_M8 via rules:
# 11 nm past the cuts along the M7 track, none across it.
set column67 [odb::dbVia_create $block stack_V6_column]
odb::dbBox_create $column67 [$tech findLayer M6] -27 -96 27 96
odb::dbBox_create $column67 [$tech findLayer M7] -16 -107 16 107
set column78 [odb::dbVia_create $block stack_V7_column]
odb::dbBox_create $column78 [$tech findLayer M7] -16 -107 16 107
odb::dbBox_create $column78 [$tech findLayer M8] -27 -96 27 96
foreach y {-80 0 80} {
  odb::dbBox_create $column67 [$tech findLayer V6] -16 [expr {$y - 16}] 16 [expr {$y + 16}]
  odb::dbBox_create $column78 [$tech findLayer V7] -16 [expr {$y - 16}] 16 [expr {$y + 16}]
}
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { lappend partitions [$inst getBBox] }
}
proc in_partition { x y } {
  foreach area $::partitions {
    if { $x > [$area xMin] && $x < [$area xMax] && $y > [$area yMin] && $y < [$area yMax] } {
      return 1
    }
  }
  return 0
}

# Where a partition's own M6 wires lie next to a pin, pdngen trims the
# stack and starts its splits off the free tracks (R08: 108 shapes at
# quadrants 1 and 3 within spacing of a reserved track). Those splits are
# taken out, M7 piece and both cuts, before the rest become columns.
# A reserved track is every third, from the first; a split of the M7 width
# keeps the layer's spacing from both reserved tracks around it.
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set reserved_origin [lindex $tracks 0]
set reserved_pitch [expr {3 * ([lindex $tracks 1] - [lindex $tracks 0])}]
set keep_off [expr {[$m7 getWidth] + [$m7 getSpacing]}]
proc free_track { x } {
  set offset [expr {($x - $::reserved_origin) % $::reserved_pitch}]
  return [expr {$offset >= $::keep_off && $offset <= $::reserved_pitch - $::keep_off}]
}
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set off_track {}
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" || [$via getName] ni {VIA67 VIA78} } { continue }
        lassign [$box getViaXY] x y
      } elseif { [$box getTechLayer] == $m7 } {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        continue
      }
      if { ![free_track $x] } { lappend off_track $box }
    }
    foreach box $off_track {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "PDN $level: $removed partition stack shapes off the free M7 tracks removed"

set replaced 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set swaps {}
    foreach box [$swire getWires] {
      if { ![$box isVia] } { continue }
      set via [$box getTechVia]
      if { $via == "NULL" || [$via getName] ni {VIA67 VIA78} } { continue }
      lassign [$box getViaXY] x y
      if { [in_partition $x $y] } { lappend swaps [list $box [$via getName] $x $y] }
    }
    foreach swap $swaps {
      lassign $swap box name x y
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire [expr {$name == "VIA67" ? $column67 : $column78}] $x $y $shape
      incr replaced
    }
  }
}
puts "PDN $level: $replaced partition stack vias as columns of three cuts"
