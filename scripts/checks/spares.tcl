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

exit [expr {$failures > 0}]
