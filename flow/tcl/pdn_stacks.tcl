# PARTITION STACK CUTS
# pdngen splits a partition stack's V6 and V7 into single cuts, one on
# every third M7 track, whatever -max_rows says. The M6 pin is 288 nm tall,
# so each split is made a column of four cuts 80 nm apart, which takes the
# stack's V6 and V7 resistance to a quarter (three cuts took the drop at
# the partitions from 2.82% to 2.27% in an own estimate with sign-off's
# layer resistances).
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set cut_rows {-120 -40 40 120}
# The technology gives V6 no width, so the cut's half width is set here; with
# the layer's zero the pads stopped 16 nm short of the outer cuts (R10:
# V6.AUX.1 and V7.AUX.1 markers at the columns' ends).
set cut_half 16
set column_half [expr {[lindex $cut_rows end] + $cut_half}]
# The lower metal of each column follows the M6_M7 and M7_M8 via rules:
# 11 nm past the cuts along the M7 track, none across it.
set column67 [odb::dbVia_create $block stack_V6_column]
odb::dbBox_create $column67 [$tech findLayer M6] -27 -$column_half 27 $column_half
odb::dbBox_create $column67 [$tech findLayer M7] -16 [expr {-$column_half - 11}] 16 [expr {$column_half + 11}]
set column78 [odb::dbVia_create $block stack_V7_column]
odb::dbBox_create $column78 [$tech findLayer M7] -16 [expr {-$column_half - 11}] 16 [expr {$column_half + 11}]
odb::dbBox_create $column78 [$tech findLayer M8] -27 -$column_half 27 $column_half
foreach y $cut_rows {
  odb::dbBox_create $column67 [$tech findLayer V6] -$cut_half [expr {$y - $cut_half}] $cut_half [expr {$y + $cut_half}]
  odb::dbBox_create $column78 [$tech findLayer V7] -$cut_half [expr {$y - $cut_half}] $cut_half [expr {$y + $cut_half}]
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

# CORE STRAPS OVER PARTITIONS
# The central partition's LEF gives its own shapes as obstructions, so
# pdngen ran core M5 and M6 straps of the top over it wherever it leaves
# those layers free, with stacks to them (R10: a VSS strap across it whose
# stacks met a VDD feed bar, a short in LVS). Strap pieces over a partition
# are cut at its edges (pieces under 1 um dropped), and a via over a
# partition stays only where it stands on a supply pin of its own net.
set pin_boxes [dict create VDD {} VSS {}]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  foreach net_name {VDD VSS} {
    foreach item [[$inst findITerm $net_name] getGeometries] {
      lassign $item layer rect
      if { [$layer getName] == "M6" } {
        dict lappend pin_boxes $net_name [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
}
set cut_straps 0
set removed_vias 0
# A strap that crosses two partitions is cut once for each.
for { set pass 0 } { $pass < 3 } { incr pass } {
  set before [expr {$cut_straps + $removed_vias}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set doomed {}
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          lassign [$box getViaXY] x y
          if { ![in_partition $x $y] } { continue }
          set on_pin 0
          foreach pin [dict get $pin_boxes $net_name] {
            lassign $pin x0 y0 x1 y1
            if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } { set on_pin 1; break }
          }
          if { !$on_pin } { lappend doomed $box }
          continue
        }
        # Patches that pdngen left beside those vias go with them.
        if { [[$box getTechLayer] getName] in {M7 M8} } {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          if { ![in_partition $x $y] } { continue }
          set on_pin 0
          foreach pin [dict get $pin_boxes $net_name] {
            lassign $pin x0 y0 x1 y1
            if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } { set on_pin 1; break }
          }
          if { !$on_pin } { lappend doomed $box }
          continue
        }
        if { [[$box getTechLayer] getName] ni {M5 M6} } { continue }
        foreach area $partitions {
          # A strap whose centre line stays outside only grazes the edge.
          set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
          set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
          if { [$box getDX] < [$box getDY] } {
            if { $centre_x <= [$area xMin] || $centre_x >= [$area xMax] } { continue }
            if { [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax] } { continue }
          } else {
            if { $centre_y <= [$area yMin] || $centre_y >= [$area yMax] } { continue }
            if { [$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax] } { continue }
          }
          set layer [$box getTechLayer]
          set shape [$box getWireShapeType]
          if { [$box getDX] < [$box getDY] } {
            set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$area yMin]] \
              [list [$box xMin] [$area yMax] [$box xMax] [$box yMax]]]
          } else {
            set pieces [list [list [$box xMin] [$box yMin] [$area xMin] [$box yMax]] \
              [list [$area xMax] [$box yMin] [$box xMax] [$box yMax]]]
          }
          foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if { $x1 > $x0 && $y1 > $y0 && max($x1 - $x0, $y1 - $y0) >= 1000 } {
              odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
            }
          }
          lappend doomed $box
          incr cut_straps
          break
        }
      }
      foreach box $doomed {
        incr removed_vias
        odb::dbSBox_destroy $box
      }
    }
  }
  if { $cut_straps + $removed_vias == $before } { break }
}
puts "PDN $level: $cut_straps core straps cut at partition edges, $removed_vias vias and patches over partitions off their pins removed"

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
puts "PDN $level: $replaced partition stack vias as columns of four cuts"

# PARTITION FEED BARS
# Sign-off feeds each partition into the middle of its M6 pins, where at
# most one net's M9 strap is near and on one side only, so most of the drop
# was along the pin to the first stacks (2.27% VDD, 2.10% VSS). Each pin
# gets an M8 bar over its length, widened away from the other net's pin to
# the layer's maximum width and joined to every M9 strap of its net. Near
# the middle, stacks to M8 on free M7 tracks stand on both sides of the feed.
set m6 [$tech findLayer M6]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set v8 [$tech findLayer V8]
set bar_width [$m8 getMaxWidth]
set band 2000
set track_offset [expr {[lindex $tracks 1] - [lindex $tracks 0]}]

# Existing stacks and straps
set stack_x [dict create]
set columns {}
set straps [dict create VDD {} VSS {}]
set envelope 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via == "NULL" } { continue }
        lassign [$box getViaXY] x y
        if { [$via getName] == "stack_V6_column" } {
          dict lappend stack_x "$net_name $y" $x
        } elseif { [$via getName] == "stack_V7_column" } {
          lappend columns [list $net_name $box $x $y]
        } elseif { [string match VIA89* [$via getName]] } {
          foreach via_box [$via getBoxes] {
            if { [$via_box getTechLayer] == $m8 } {
              set envelope [expr {max($envelope, [$via_box yMax])}]
            }
          }
        }
      } elseif { [$box getTechLayer] == $m9 } {
        dict lappend straps $net_name [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# V8 rows
# The rows keep the 114 nm pitch of the M8 to M9 arrays from the outer row
# of the pdngen stack, whose cuts end at the edge of its M8.
set v8_half [expr {[$v8 getWidth] / 2}]
set v8_pitch 114
set v8_rows {}
for { set row [expr {$envelope - $v8_half + $v8_pitch}] } \
    { $row + $v8_half <= $bar_width - $column_half } { incr row $v8_pitch } {
  lappend v8_rows $row
}

proc v8_array { width direction } {
  global block m8 m9 v8 v8_half v8_pitch v8_rows
  set name feed_V8_${width}_[expr {$direction > 0 ? "up" : "down"}]
  set via [$block findVia $name]
  if { $via != "NULL" } { return $via }
  set via [odb::dbVia_create $block $name]
  set count [expr {($width - 2 * $v8_half) / $v8_pitch + 1}]
  set first [expr {-(($count - 1) * $v8_pitch) / 2}]
  foreach row $v8_rows {
    set y [expr {$row * $direction}]
    for { set index 0 } { $index < $count } { incr index } {
      set x [expr {$first + $index * $v8_pitch}]
      odb::dbBox_create $via $v8 [expr {$x - $v8_half}] [expr {$y - $v8_half}] \
        [expr {$x + $v8_half}] [expr {$y + $v8_half}]
    }
  }
  set y0 [expr {[lindex $v8_rows 0] * $direction}]
  set y1 [expr {[lindex $v8_rows end] * $direction}]
  foreach layer [list $m8 $m9] {
    odb::dbBox_create $via $layer [expr {-$width / 2}] [expr {min($y0, $y1) - $v8_half}] \
      [expr {$width / 2}] [expr {max($y0, $y1) + $v8_half}]
  }
  return $via
}

# Long V7 columns
# A column's V7 cuts go on along its M7 track over the bar, away from the
# other net's pin, which leaves V6 as most of the stack's resistance.
proc long_column { direction } {
  global block tech m8 cut_rows column_half bar_width column78
  if { $direction == 0 } { return $column78 }
  set name stack_V7_column_[expr {$direction > 0 ? "up" : "down"}]
  set via [$block findVia $name]
  if { $via != "NULL" } { return $via }
  set via [odb::dbVia_create $block $name]
  set v7 [$tech findLayer V7]
  set half [expr {[$v7 getWidth] / 2}]
  set pitch [expr {[lindex $cut_rows 1] - [lindex $cut_rows 0]}]
  for { set y [lindex $cut_rows 0] } { $y + 2 * $half <= $bar_width - $column_half } { incr y $pitch } {
    odb::dbBox_create $via $v7 -$half [expr {$direction * $y - $half}] $half [expr {$direction * $y + $half}]
    set last $y
  }
  set near [expr {-$direction * $column_half}]
  set far [expr {$direction * ($last + $half)}]
  odb::dbBox_create $via [$tech findLayer M7] -$half [expr {min($near, $far) - 11}] \
    $half [expr {max($near, $far) + 11}]
  odb::dbBox_create $via $m8 -27 [expr {min($near, $far)}] 27 [expr {max($near, $far)}]
  return $via
}

set bars {}
set pin_direction [dict create]
set added 0
set feed_tracks [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set area [$inst getBBox]
  foreach net_name {VDD VSS} other_name {VSS VDD} {
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    set pins {}
    foreach item [[$inst findITerm $net_name] getGeometries] {
      lassign $item layer rect
      if { $layer == $m6 } { lappend pins $rect }
    }
    set other_pins {}
    foreach item [[$inst findITerm $other_name] getGeometries] {
      lassign $item layer rect
      if { $layer == $m6 } { lappend other_pins [$rect yCenter] }
    }
    foreach pin $pins {
      set middle [$pin xCenter]
      set y [$pin yCenter]
      set nearest [lindex $other_pins 0]
      foreach other_y $other_pins {
        if { abs($other_y - $y) < abs($nearest - $y) } { set nearest $other_y }
      }
      set direction [expr {$y > $nearest ? 1 : -1}]

      # Bar
      # A bar that would leave the partition ends at its edge, and its pin
      # keeps short columns and only the pdngen stacks' V8 cuts.
      set y_near [expr {$y - $direction * $column_half}]
      set y_far [expr {$y_near + $direction * $bar_width}]
      if { $y_far < [$area yMin] || $y_far > [$area yMax] } {
        set y_far [expr {$direction > 0 ? [$area yMax] : [$area yMin]}]
        set direction 0
      }
      dict set pin_direction "$net_name $y" $direction
      set bar [odb::dbSBox_create $swire $m8 [$pin xMin] [expr {min($y_near, $y_far)}] \
        [$pin xMax] [expr {max($y_near, $y_far)}] STRIPE]
      lappend bars [list $net_name $bar]

      # V8 arrays
      foreach strap [dict get $straps $net_name] {
        lassign $strap x0 x1
        if { $direction == 0 || $x0 < [$pin xMin] || $x1 > [$pin xMax] } { continue }
        set via [v8_array [expr {$x1 - $x0}] $direction]
        odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] $y STRIPE
      }

      # Feed stacks
      set existing {}
      if { [dict exists $stack_x "$net_name $y"] } {
        set existing [dict get $stack_x "$net_name $y"]
      }
      set first [expr {int(ceil(double($middle - $band - $reserved_origin) / $reserved_pitch))}]
      for { set x [expr {$reserved_origin + $first * $reserved_pitch + $track_offset}] } \
          { $x <= $middle + $band } { incr x $reserved_pitch } {
        set taken 0
        foreach other_x $existing {
          if { abs($other_x - $x) < $reserved_pitch / 2 } { set taken 1 }
        }
        if { $taken } { continue }
        odb::dbSBox_create $swire $column67 $x $y STRIPE
        odb::dbSBox_create $swire [long_column $direction] $x $y STRIPE
        dict set feed_tracks $x 1
        incr added
      }
    }
  }
}
puts "PDN $level: [llength $bars] M8 feed bars, $added feed stacks on [dict size $feed_tracks] M7 tracks"

# Long columns on the pins
set lengthened 0
foreach column $columns {
  lassign $column net_name box x y
  if { ![dict exists $pin_direction "$net_name $y"] } { continue }
  set swire [$box getSWire]
  set shape [$box getWireShapeType]
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire [long_column [dict get $pin_direction "$net_name $y"]] $x $y $shape
  incr lengthened
}
puts "PDN $level: $lengthened partition stack V7 columns over the bars"

# Bar spacing
set conflicts 0
foreach entry $bars {
  lassign $entry net_name bar
  foreach other_entry $bars {
    lassign $other_entry other_name other
    if { $other_name == $net_name } { continue }
    if { [$other xMin] >= [$bar xMax] || [$other xMax] <= [$bar xMin] } { continue }
    set gap [expr {max([$other yMin] - [$bar yMax], [$bar yMin] - [$other yMax])}]
    if { $gap < [$m8 getSpacing] } { incr conflicts }
  }
}
puts "PDN $level: [expr {$conflicts / 2}] feed bar pairs within M8 spacing"
if { $conflicts > 0 } {
  error "feed bars within M8 spacing"
}
