set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/flow/ccu_top/final.odb"}]
set channel_limit 10
set partition_counts [dict create ccu_quadrant 4 ccu_central 1]

# The central partition's west and east sides face the top's own side strips,
# which hold its logic and are sized by the floorplan, not channels.
set side_strips [dict create ccu_central {west east}]

set failures 0

proc item { name passed text } {
  puts "[expr {$passed ? "PASS" : "FAIL"}] channels/$name: $text"
  if { !$passed } { incr ::failures }
}

proc um { value } {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# DATABASE
if { ![file exists $db_file] } {
  item database 0 "$db_file does not exist"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if { [$block getName] != "ccu_top" } {
  item database 0 "$db_file holds [$block getName], not ccu_top"
  exit 1
}

# PARTITIONS
set partitions {}
set found [dict create ccu_quadrant 0 ccu_central 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $partition_counts $master] } {
    dict incr found $master
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] $master [$inst isPlaced] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set wrong {}
dict for {master count} $partition_counts {
  if { [dict get $found $master] != $count } {
    lappend wrong "[dict get $found $master] instances of $master, not $count"
  }
}
foreach partition $partitions {
  lassign $partition name master placed x0 y0 x1 y1
  if { !$placed } {
    lappend wrong "$name is not placed"
  }
  if { $x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax] } {
    lappend wrong "$name leaves the die"
  }
  foreach other $partitions {
    lassign $other other_name other_master other_placed u0 v0 u1 v1
    if { $name < $other_name && $x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1 } {
      lappend wrong "$name overlaps $other_name"
    }
  }
}
item partitions [expr {$wrong == {}}] [expr {$wrong == {} \
  ? "4 ccu_quadrant and 1 ccu_central placed inside the [um [$die dx]] x [um [$die dy]] um die, none overlapping" \
  : [join $wrong "; "]}]
if { $wrong != {} } {
  exit 1
}

# CHANNELS
# Each side of a partition faces the nearest partitions whose extent overlaps
# it along that side, or the die edge when there is none. A channel between
# two partitions is met from both of them and printed once.
proc side_gap { side box other } {
  lassign $box x0 y0 x1 y1
  lassign $other u0 v0 u1 v1
  switch $side {
    north { return [expr {$u0 < $x1 && $x0 < $u1 && $v0 >= $y1 ? $v0 - $y1 : ""}] }
    south { return [expr {$u0 < $x1 && $x0 < $u1 && $v1 <= $y0 ? $y0 - $v1 : ""}] }
    east { return [expr {$v0 < $y1 && $y0 < $v1 && $u0 >= $x1 ? $u0 - $x1 : ""}] }
    west { return [expr {$v0 < $y1 && $y0 < $v1 && $u1 <= $x0 ? $x0 - $u1 : ""}] }
  }
}

set limit [expr {round($channel_limit * $dbu)}]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set seen {}
foreach partition $partitions {
  lassign $partition name master
  set box [lrange $partition 3 6]
  foreach side {north south east west} {
    set nearest {}
    set gap ""
    foreach other $partitions {
      set other_name [lindex $other 0]
      if { $other_name == $name } { continue }
      set distance [side_gap $side $box [lrange $other 3 6]]
      if { $distance == "" } { continue }
      if { $gap == "" || $distance < $gap } {
        set gap $distance
        set nearest [list $other_name]
      } elseif { $distance == $gap } {
        lappend nearest $other_name
      }
    }
    if { $nearest != {} } {
      foreach other_name $nearest {
        set pair [lsort [list $name $other_name]]
        if { $pair in $seen } { continue }
        lappend seen $pair
        item [join $pair -] [expr {$gap <= $limit}] \
          "[join $pair { and }], [um $gap] um (at most $channel_limit um)"
      }
      continue
    }

    lassign $box x0 y0 x1 y1
    lassign $die_box d0 e0 d1 e1
    set gap [dict get [list north [expr {$e1 - $y1}] south [expr {$y0 - $e0}] east [expr {$d1 - $x1}] west [expr {$x0 - $d0}]] $side]
    if { [dict exists $side_strips $master] && $side in [dict get $side_strips $master] } {
      puts "STRIP $name $side: [um $gap] um to the die edge, the top's own placement area"
    } else {
      set across [expr {$side in {north south} ? " across the port strip" : ""}]
      item $name-$side [expr {$gap <= $limit}] \
        "$name to the $side die edge$across, [um $gap] um (at most $channel_limit um)"
    }
  }
}

exit [expr {$failures > 0}]
