# Ports go on one die edge in the order given, centred on `center` (um along
# the edge) and spread evenly over `length` um, each on a track of the layer.
# A length of 0 packs them two tracks apart.
proc place_edge_pins { names edge layer_name center length } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set depth 0.4

  if { $edge == "north" || $edge == "south" } {
    set coords [$grid getGridX]
    set size [list $width $depth]
  } else {
    set coords [$grid getGridY]
    set size [list $depth $width]
  }
  set track [expr {[lindex $coords 1] - [lindex $coords 0]}]
  set count [llength $names]
  set step [expr {$length > 0 ? $length * $dbu / ($count - 1) : 2.0 * $track}]
  if { $step < 2 * $track } {
    error "$count pins do not fit in $length um of the $edge edge"
  }
  set start [expr {$center * $dbu - $step * ($count - 1) / 2.0}]
  set origin [lindex $coords 0]
  set last [expr {[llength $coords] - 1}]

  set index 0
  foreach name $names {
    set slot [expr {round(($start + $index * $step - $origin) / double($track))}]
    if { $slot < 1 || $slot >= $last } {
      error "pin $name falls off the $edge edge"
    }
    set along [expr {[lindex $coords $slot] / double($dbu)}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      west { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
  return [expr {$step * ($count - 1) / $dbu}]
}

# Bit names of a bus, from the first index to the last.
proc bus_bits { name first last } {
  set bits {}
  set step [expr {$last >= $first ? 1 : -1}]
  for { set i $first } { $i != $last + $step } { incr i $step } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
