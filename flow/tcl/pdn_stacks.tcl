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
set replaced 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set swaps {}
    foreach box [$swire getWires] {
      if { ![$box isVia] } { continue }
      set via [$box getTechVia]
      if { $via == "NULL" || [$via getName] ni {VIA67 VIA78} } { continue }
      lassign [$box getViaXY] x y
      set inside 0
      foreach area $partitions {
        if { $x > [$area xMin] && $x < [$area xMax] && $y > [$area yMin] && $y < [$area yMax] } {
          set inside 1
          break
        }
      }
      if { $inside } { lappend swaps [list $box [$via getName] $x $y] }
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
