# Spare kits stand on points of a 5.5 um grid over the core, chosen until
# every placed cell has a kit within reach; the rest of the 20 um limit
# covers the kit's own width (3.7 um) and legalization. The top, whose cells
# are thin strips of port buffers and link flops, needs the longest reach to
# stay under 4% of its cell area. A kit is a scan flop on the clock and a
# chain, and NAND2, NOR2, INV, AOI22, OAI22, XOR2 and AO22 with inputs tied
# low through a tie cell of their own, each the smallest of its function.
# The M2 stubs on every kit pin are made at routing. The step runs once
# after global placement and again after repair, for the cells that repair
# added beyond the kits' reach; flops of late kits are spliced into the
# nearest chain.
set kit_pitch 5.5
set kit_reach [dict get {ccu_quadrant 17.0 ccu_central 17.0 ccu_top 18.5} $level]
set kit_gates {
  nand2 NAND2xp5_ASAP7_75t_L
  nor2 NOR2xp33_ASAP7_75t_L
  inv INVx1_ASAP7_75t_L
  aoi22 AOI22xp5_ASAP7_75t_L
  oai22 OAI22xp5_ASAP7_75t_L
  xor2 XOR2xp5_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_L
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_enable] getNet]

# OCCUPIED SQUARES
# Cells are counted by 2 um squares; a square is covered when its far corner
# is within reach.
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

# Squares already served by a kit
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
# and the most other uncovered squares; along a strip this spaces kits by
# their whole reach.
set covering [dict create]
dict for {point served} $candidates {
  foreach key $served {
    dict lappend covering $key $point
  }
}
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

# KITS
# A late kit's flop goes behind the nearest chained flop whose QN drives
# its successor's SI directly, and takes that flop's scan enable.
proc splice_into_chain { flop x y } {
  set best {}
  set best_distance 1e18
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] || $inst == $flop } { continue }
    lassign [$inst getLocation] other_x other_y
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
  [$flop findITerm SE] disconnect
  [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
  [$flop findITerm SI] connect $link
  $successor disconnect
  $successor connect [[$flop findITerm QN] getNet]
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
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $scan_enable_net
  set flop_net [odb::dbNet_create $block ${prefix}_flop_q]
  [$flop findITerm QN] connect $flop_net
  lappend members $flop
  if { [info exists chains_stitched] } {
    splice_into_chain $flop $x $y
  }

  # Members go side by side around the point; legalization finds the rows.
  set offset [expr {-round(1.85 * $dbu)}]
  foreach member $members {
    $member setLocation [expr {$x + $offset}] $y
    $member setPlacementStatus PLACED
    incr offset [[$member getMaster] getWidth]
    set kit_area [expr {$kit_area + [inst_area $member]}]
    if { $member != $flop } {
      set_dont_touch [get_cells [$member getName]]
    }
  }
}
puts [format "SPARES %s: %d kits, %.1f um2" $level [llength $points] $kit_area]
