if { ![info exists ::env(LEVEL)] } {
  puts "FAIL spares: LEVEL is not set"
  exit 1
}
set level $::env(LEVEL)
set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/flow/$level/final.odb"}]
set area_limit 4.0
set reach_limit 20.0
set kit_functions {flop nand2 nor2 inv aoi22 oai22 xor2 ao22}

set failures 0

proc item { name passed text } {
  puts "[expr {$passed ? "PASS" : "FAIL"}] spares/$name: $text"
  if { !$passed } { incr ::failures }
}

proc first_few { names } {
  set shown [lrange $names 0 4]
  if { [llength $names] > 5 } {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

# DATABASE
if { ![file exists $db_file] } {
  item database 0 "$db_file does not exist"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if { [$block getName] != $level } {
  item database 0 "$db_file holds [$block getName], not $level"
  exit 1
}

# STANDARD CELLS AND KITS
# Kit members are named spare_<kit>_<function>. Taps, fill, decap, macros and
# hardened partitions are left out of the cells that need a kit nearby.
set cells {}
set cell_area 0.0
set kit_area 0.0
set kits [dict create]
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![string match CORE* [$master getType]] \
         || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    lappend unplaced [$inst getName]
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lappend cells [list [$inst getName] $x $y]
  set cell_area [expr {$cell_area + $area}]
  if { [regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> kit function] } {
    dict lappend kits $kit [list $function $x $y]
    set kit_area [expr {$kit_area + $area}]
  }
}
if { $cells == {} } {
  item database 0 "$db_file holds no standard cells"
  exit 1
}

# WHOLE KITS
set broken {}
set whole [dict create]
dict for {kit members} $kits {
  set missing {}
  foreach function $kit_functions {
    if { [lsearch -index 0 $members $function] < 0 } {
      lappend missing $function
    }
  }
  if { $missing == {} } {
    dict set whole $kit $members
  } else {
    lappend broken "spare_$kit lacks [join $missing {, }]"
  }
}
item kits [expr {[dict size $kits] > 0 && $broken == {}}] [expr {[dict size $kits] == 0 \
  ? "no instance is named spare_<kit>_<function>" \
  : "[dict size $whole] of [dict size $kits] kits hold [join $kit_functions {, }][expr {$broken == {} ? {} : ": [first_few $broken]"}]"}]

# AREA
set share [expr {100.0 * $kit_area / $cell_area}]
item area [expr {[dict size $kits] > 0 && $share <= $area_limit}] \
  [format "%d kits, %.1f um2, %.2f%% of %.1f um2 standard-cell area (at most %.0f%%)" \
     [dict size $kits] $kit_area $share $cell_area $area_limit]

# REACH
# A cell is served by the kit whose farthest member is nearest to it. Kits
# are binned by 10 um at their first member, and a kit outside the 5 x 5 bins
# around a cell lies at least 20 um away. A cell with no kit within 20 um in
# its bins is searched against every kit, so the farthest figure is exact.
proc nearest_kit { kit_lists x y } {
  set best Inf
  foreach kits $kit_lists {
    foreach members $kits {
      set reach 0.0
      foreach member $members {
        set reach [expr {max($reach, hypot([lindex $member 1] - $x, [lindex $member 2] - $y))}]
        if { $reach >= $best } { break }
      }
      set best [expr {min($best, $reach)}]
    }
  }
  return $best
}

set bin [expr {10 * $dbu}]
set kit_bins [dict create]
dict for {kit members} $whole {
  lassign [lindex $members 0] function x y
  dict lappend kit_bins [list [expr {$x / $bin}] [expr {$y / $bin}]] $members
}
set worst 0.0
set worst_cell {}
set far {}
foreach cell $cells {
  lassign $cell name x y
  set near {}
  for { set dx -2 } { $dx <= 2 } { incr dx } {
    for { set dy -2 } { $dy <= 2 } { incr dy } {
      set key [list [expr {$x / $bin + $dx}] [expr {$y / $bin + $dy}]]
      if { [dict exists $kit_bins $key] } {
        lappend near [dict get $kit_bins $key]
      }
    }
  }
  set best [nearest_kit $near $x $y]
  if { $best > $reach_limit * $dbu } {
    set best [nearest_kit [list [dict values $whole]] $x $y]
  }
  set best [expr {$best / $dbu}]
  if { $best > $worst } {
    set worst $best
    set worst_cell $name
  }
  if { $best > $reach_limit } {
    lappend far $name
  }
}
if { [dict size $whole] == 0 } {
  item reach 0 "no whole kit to reach"
} elseif { $unplaced != {} } {
  item reach 0 "[llength $unplaced] cells are not placed: [first_few $unplaced]"
} else {
  item reach [expr {$far == {}}] [format "farthest of %d cells is %.1f um from a whole kit (%s), %d cells beyond %.0f um%s" \
    [llength $cells] $worst $worst_cell [llength $far] $reach_limit [expr {$far == {} ? "" : ": [first_few $far]"}]]
}

# PIN STUBS
# Every signal pin of a kit must reach M2 through a V1 cut that stands on
# the pin's own M1 shape, so that a metal-only change needs no new cut.
# The flow chains each kit output to the next member's input before global
# routing, and the router makes the cuts, so a database without signal
# wires is not judged here.
proc pin_bars { term } {
  set inst [$term getInst]
  set cell_box [$inst getBBox]
  set orient [$inst getOrient]
  set bars {}
  foreach mpin [[$term getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getName] != "M1" } { continue }
      set x_min [$box xMin]
      set x_max [$box xMax]
      set y_min [$box yMin]
      set y_max [$box yMax]
      if { $orient in {MY R180} } {
        lassign [list [expr {[$cell_box getDX] - $x_max}] [expr {[$cell_box getDX] - $x_min}]] x_min x_max
      }
      if { $orient in {MX R180} } {
        lassign [list [expr {[$cell_box getDY] - $y_max}] [expr {[$cell_box getDY] - $y_min}]] y_min y_max
      }
      lappend bars [list [expr {[$cell_box xMin] + $x_min}] [expr {[$cell_box yMin] + $y_min}] \
        [expr {[$cell_box xMin] + $x_max}] [expr {[$cell_box yMin] + $y_max}]]
    }
  }
  return $bars
}

# Points of the net's V1 cuts, from its special wires and from its wire's
# path codes.
proc v1_cuts { net } {
  set cuts {}
  foreach special_wire [$net getSWires] {
    foreach box [$special_wire getWires] {
      if { [$box isVia] && [$box getTechVia] != "NULL" && [[[$box getTechVia] getBottomLayer] getName] == "M1" } {
        lappend cuts [$box getViaXY]
      }
    }
  }
  set wire [$net getWire]
  if { $wire == "NULL" } { return $cuts }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  while { 1 } {
    set code [$decoder next]
    if { $code == 12 } { break }
    if { $code in {4 5} } {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif { $code == 7 } {
      if { [[[$decoder getTechVia] getBottomLayer] getName] == "M1" } { lappend cuts $point }
    } elseif { $code == 6 } {
      if { [[[$decoder getVia] getBottomLayer] getName] == "M1" } { lappend cuts $point }
    }
  }
  return $cuts
}

set routed 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
if { !$routed } {
  puts "SKIP spares/stubs: $db_file has no signal wires, so kit pin stubs are judged on routed databases only"
} else {
  set pins 0
  set bare {}
  set cut_cache [dict create]
  foreach inst [$block getInsts] {
    if { ![regexp {^spare_\d+_\w+$} [$inst getName]] } { continue }
    foreach term [$inst getITerms] {
      if { [$term getSigType] in {POWER GROUND} } { continue }
      incr pins
      set net [$term getNet]
      set name [$inst getName]/[[$term getMTerm] getName]
      if { $net == "NULL" } {
        lappend bare $name
        continue
      }
      # A pin that the cell itself brings up to M2 through its own V1 (the
      # scan flop's D, SI and SE) needs no cut of the routing.
      set found 0
      foreach mpin [[$term getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if { [$box getTechLayer] != "NULL" && [[$box getTechLayer] getName] == "M2" } { set found 1 }
        }
      }
      if { $found } { continue }
      if { ![dict exists $cut_cache [$net getName]] } {
        dict set cut_cache [$net getName] [v1_cuts $net]
      }
      foreach cut [dict get $cut_cache [$net getName]] {
        lassign $cut x y
        foreach bar [pin_bars $term] {
          lassign $bar x_min y_min x_max y_max
          if { $x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max } {
            set found 1
            break
          }
        }
        if { $found } { break }
      }
      if { !$found } {
        lappend bare $name
      }
    }
  }
  item stubs [expr {$pins > 0 && $bare == {}}] [expr {$pins == 0 \
    ? "no kit pin found" \
    : "[expr {$pins - [llength $bare]}] of $pins kit pins reach M2 through a V1 cut on the pin or an M2 pin shape of the cell[expr {$bare == {} ? {} : ", without: [first_few $bare]"}]"}]
}

exit [expr {$failures > 0}]
