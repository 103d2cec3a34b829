# KIT CONTENTS
# Each function in its smallest cell, to keep the top's kits under 4% of its
# cell area. The scan flop is put on a chain below, and the M2 stubs on
# every kit pin are made at routing.
set kit_gates {
  nand2 NAND2xp5_ASAP7_75t_L
  nor2 NOR2xp33_ASAP7_75t_L
  inv INVx1_ASAP7_75t_L
  aoi22 AOI22xp5_ASAP7_75t_L
  oai22 OAI22xp5_ASAP7_75t_L
  xor2 XOR2xp5_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_L
}

# Kits stand on points of a 5.5 um grid. Every cell gets a kit within the
# reach below, and the rest of the 20 um limit covers the kit's own 3.7 um
# and legalization. At 18.5 um on the top, 135 cells came out beyond 20 um
# of a whole kit after routing (R07), with kits at 2.77% of the cell area.
set kit_pitch 5.5
set kit_reach [dict get {ccu_quadrant 17.0 ccu_central 17.0 ccu_top 16.0} $level]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_net [[$block findBTerm clk] getNet]

# OCCUPIED SQUARES
# Cells are counted by 2 um squares, and a square counts as served when its
# centre lies 1.5 um inside the reach.
set square [expr {2 * $dbu}]
set occupied [dict create]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros [$inst getBBox]
    continue
  }
  if { [string match TAPCELL* [$master getName]] } { continue }
  lassign [$inst getLocation] x y
  dict set occupied [list [expr {$x / $square}] [expr {$y / $square}]] 1
}

# Kits already in the design serve their squares, so this step can be run
# again after a later repair.
set kit_flops {}
foreach inst [$block getInsts] {
  if { [string match spare_*_flop [$inst getName]] } {
    lappend kit_flops [$inst getLocation]
  }
}
set reach [expr {($kit_reach - 1.5) * $dbu}]
dict for {key value} $occupied {
  lassign $key i j
  foreach location $kit_flops {
    if { hypot(($i + 0.5) * $square - [lindex $location 0], ($j + 0.5) * $square - [lindex $location 1]) <= $reach } {
      dict unset occupied $key
      break
    }
  }
}

# CANDIDATE POINTS
# A grid point inside a macro moves to just outside its nearest edge, so the
# strips and channels beside macros get points too.
proc outside_macros { x y macros margin } {
  foreach box $macros {
    if { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
      set moves [list \
        [list [expr {$x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin}] $y] \
        [list [expr {[$box xMax] - $x + $margin}] [expr {[$box xMax] + $margin}] $y] \
        [list [expr {$y - [$box yMin] + $margin}] $x [expr {[$box yMin] - $margin}]] \
        [list [expr {[$box yMax] - $y + $margin}] $x [expr {[$box yMax] + $margin}]]]
      foreach move [lsort -integer -index 0 $moves] {
        lassign $move distance new_x new_y
        set free 1
        foreach other $macros {
          if { $new_x > [$other xMin] && $new_x < [$other xMax] && $new_y > [$other yMin] && $new_y < [$other yMax] } {
            set free 0
          }
        }
        if { $free } { return [list $new_x $new_y] }
      }
      return {}
    }
  }
  return [list $x $y]
}

set step [expr {round($kit_pitch * $dbu)}]
set margin [expr {round(2.5 * $dbu)}]
set candidates [dict create]
for { set grid_x [expr {[$core xMin] + $step / 2}] } { $grid_x < [$core xMax] } { incr grid_x $step } {
  for { set grid_y [expr {[$core yMin] + $step / 2}] } { $grid_y < [$core yMax] } { incr grid_y $step } {
    set point [outside_macros $grid_x $grid_y $macros $margin]
    if { $point == {} } { continue }
    lassign $point x y
    if { $x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax] } { continue }
    set served {}
    set span [expr {int($reach / $square) + 1}]
    for { set i [expr {$x / $square - $span}] } { $i <= $x / $square + $span } { incr i } {
      for { set j [expr {$y / $square - $span}] } { $j <= $y / $square + $span } { incr j } {
        if { [dict exists $occupied [list $i $j]] \
               && hypot(($i + 0.5) * $square - $x, ($j + 0.5) * $square - $y) <= $reach } {
          lappend served [list $i $j]
        }
      }
    }
    if { $served != {} } { dict set candidates [list $x $y] $served }
  }
}

# COVER
# The first uncovered square, west to east, takes the point that covers it
# and the most other uncovered squares. Along a strip this spaces kits by
# their whole reach.
set covering [dict create]
dict for {point served} $candidates {
  foreach key $served {
    dict lappend covering $key $point
  }
}
set served_squares $occupied
set points {}
set missed 0
foreach key [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $occupied]]] {
  if { ![dict exists $occupied $key] } { continue }
  if { ![dict exists $covering $key] } {
    dict unset occupied $key
    incr missed
    continue
  }
  set best {}
  set best_count 0
  foreach point [dict get $covering $key] {
    set count 0
    foreach other [dict get $candidates $point] {
      if { [dict exists $occupied $other] } { incr count }
    }
    if { $count > $best_count } {
      set best $point
      set best_count $count
    }
  }
  foreach other [dict get $candidates $best] {
    dict unset occupied $other
  }
  lappend points $best
}
if { $missed > 0 } {
  puts "SPARES $level: $missed occupied squares have no kit point within reach"
}

# A point whose squares all have another point is dropped, latest first.
set uses [dict create]
foreach point $points {
  foreach key [dict get $candidates $point] {
    dict incr uses $key
  }
}
foreach point [lreverse $points] {
  set needed 0
  foreach key [dict get $candidates $point] {
    if { [dict get $uses $key] == 1 && [dict exists $served_squares $key] } { set needed 1 }
  }
  if { !$needed } {
    foreach key [dict get $candidates $point] {
      dict incr uses $key -1
    }
    set points [lsearch -all -inline -not -exact $points $point]
  }
}

# KITS
# A kit's flop goes behind the nearest chained flop whose QN drives its
# successor's SI directly, and shares that flop's scan enable net.
proc splice_into_chain { flop x y chained } {
  set best {}
  set best_distance 1e18
  foreach entry $chained {
    lassign $entry inst other_x other_y
    set distance [expr {hypot($other_x - $x, $other_y - $y)}]
    if { $distance >= $best_distance } { continue }
    set link [[$inst findITerm QN] getNet]
    if { $link == "NULL" } { continue }
    foreach term [$link getITerms] {
      if { [[$term getMTerm] getName] == "SI" } {
        set best [list $inst $link $term]
        set best_distance $distance
      }
    }
  }
  lassign $best previous link successor
  [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
  [$flop findITerm SI] connect $link
  $successor disconnect
  $successor connect [[$flop findITerm QN] getNet]
}

set chained {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend chained [list $inst {*}[$inst getLocation]]
  }
}

set kit_area 0.0
set kit [llength $kit_flops]
foreach point $points {
  lassign $point x y
  set prefix spare_$kit
  incr kit

  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]

  foreach {kind master_name} $kit_gates {
    set gate [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind]
    foreach term [$gate getITerms] {
      if { [$term isInputSignal] } { $term connect $tie_net }
    }
    lappend members $gate
  }

  set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] ${prefix}_flop]
  [$flop findITerm D] connect $tie_net
  # Once the tree is built, a kit added later clocks from the nearest leaf.
  if { [info exists kit_clock_leaves] } {
    set best_distance 1e18
    foreach leaf $kit_clock_leaves {
      lassign $leaf leaf_net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if { $distance < $best_distance } {
        set best_distance $distance
        set kit_clock $leaf_net
      }
    }
    [$flop findITerm CLK] connect $kit_clock
  } else {
    [$flop findITerm CLK] connect $clock_net
  }
  set flop_net [odb::dbNet_create $block ${prefix}_flop_q]
  [$flop findITerm QN] connect $flop_net
  lappend members $flop
  splice_into_chain $flop $x $y $chained
  # The top's port strips hold no chained flop, so a kit there goes behind
  # the strip's previous kit, and only the strip's first and last kits link
  # to the channel flops across a partition.
  if { $level == "ccu_top" } {
    lappend chained [list $flop $x $y]
  }

  # Members go side by side around the point, and legalization finds rows.
  set offset [expr {-round(1.85 * $dbu)}]
  foreach member $members {
    $member setLocation [expr {$x + $offset}] $y
    $member setPlacementStatus PLACED
    incr offset [[$member getMaster] getWidth]
    set kit_area [expr {$kit_area + [inst_area $member]}]
    # global_connect leaves dont_touch cells alone, so each member joins the
    # supplies here.
    foreach {pin supply} {VDD VDD VSS VSS} {
      [$member findITerm $pin] connect [$block findNet $supply]
    }
    if { $member != $flop } {
      set_dont_touch [get_cells [$member getName]]
    }
  }
}
puts [format "SPARES %s: %d kits, %.1f um2" $level [llength $points] $kit_area]
