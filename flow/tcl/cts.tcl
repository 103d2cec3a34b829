source flow/tcl/setup.tcl
source flow/tcl/repair.tcl
source flow/tcl/port_registers.tcl
source flow/tcl/compare_margin.tcl
load_design $out/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
# The platform's clock estimate is M2-like (51 ohm/um); the tree runs on M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops, and fakeram inputs need 50 ps of hold. Their
# clock pins are taken off the net here and hung on the register tree after.
set clock_net [[$block findBTerm clk] getNet]
set sram_clocks {}
foreach term [$clock_net getITerms] {
  if { [[[$term getInst] getMaster] isBlock] && $level != "ccu_top" } {
    lappend sram_clocks $term
    $term disconnect
  }
}
puts "CTS $level: [llength $sram_clocks] SRAM clock pins held off the tree"

# PARTITION CLOCK PINS
# A partition clocks its registers a whole tree after its clock pin. Left on
# the net, the partitions go on a macro tree with the clock gates, and the
# gated link registers end up clocked some 200 ps after the partitions'
# registers. The pins are taken off here and hung after the tree where the
# arrival plus the partition's own insertion meets the top's registers.
set partition_clocks {}
if { $level == "ccu_top" } {
  foreach term [$clock_net getITerms] {
    if { [[[$term getInst] getMaster] isBlock] } {
      lappend partition_clocks $term
      $term disconnect
    }
  }
  puts "CTS $level: [llength $partition_clocks] partition clock pins held off the tree"
}

# TREE
# On the top the tree builder's own wire repair ran ahead of the far
# registers' removal below, and hid port-strip registers behind a repeater
# chain over a quadrant (160 um, 0.56 ns of slew in R07). The top repairs
# its tree wires once the far and local loads are settled.
repair_clock_inverters
set repair_flag [expr {$level == "ccu_top" ? {} : {-repair_clock_nets}}]
clock_tree_synthesis -sink_clustering_enable {*}$repair_flag \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set_propagated_clock [all_clocks]

# Each SRAM joins the leaf net of the nearest ungated leaf buffer.
proc ungated_leaf_drivers { root_net } {
  set leaves {}
  set pending [list $root_net]
  while { $pending != {} } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    # Dummy loads drive nothing.
    if { $net == "NULL" } { continue }
    set has_flop 0
    foreach term [$net getITerms] {
      if { [$term getIoType] == "INPUT" } {
        set master [[$term getInst] getMaster]
        if { [string match BUF* [$master getName]] } {
          lappend pending [[[$term getInst] findITerm Y] getNet]
        } elseif { [string match *DFF* [$master getName]] || [string match SDF* [$master getName]] } {
          set has_flop 1
        }
      }
    }
    set driver [$net getFirstOutput]
    if { $has_flop && $driver != "NULL" } {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

proc term_center { term } {
  set box [[$term getInst] getBBox]
  lassign [$term getAvgXY] found x y
  if { !$found } {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

if { $sram_clocks != {} } {
  set leaves [ungated_leaf_drivers $clock_net]
  if { $leaves == {} } {
    error "no ungated leaf buffer found on the tree of [$clock_net getName]"
  }
  foreach term $sram_clocks {
    lassign [term_center $term] x y
    set best {}
    set best_distance 1e18
    foreach leaf $leaves {
      set box [$leaf getBBox]
      set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
      if { $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }
    $term connect [[$best findITerm Y] getNet]
    puts [format "CTS %s: %s clock on %s, %.1f um away" $level [[$term getInst] getName] [$best getName] \
      [expr {$best_distance / double($dbu)}]]
  }
}

# FAR REGISTERS
# The top's port strips and the east side are reached only across a
# partition, and the tree builder drives their kits' flops from a buffer in
# a channel, over 200 um of wire. Hung there, or behind one more buffer
# beside them, those registers were clocked 100 to 200 ps after the rest
# (R04: 2,246 registers at 696 to 953 ps at SS after global routing, the
# late ones all far), which cost 1,700 hold cells at the tree and 1,900
# more at global routing. Loads of a tree net that lie more than 40 um from
# its driver are taken off it here. Those on the ungated tree are grouped
# (30 um), and each group gets a driver beside it, fed by a buffered wire of
# its own from the clock port (built and matched below, as the partitions'
# pins are). Those behind a clock gate keep the gate's clock through a
# buffer beside them.
proc ungated_nets { root_net } {
  set nets {}
  set pending [list $root_net]
  while { $pending != {} } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net == "NULL" } { continue }
    lappend nets $net
    foreach term [$net getITerms] {
      if { [$term getIoType] == "INPUT" && [string match BUF* [[[$term getInst] getMaster] getName]] } {
        lappend pending [[[$term getInst] findITerm Y] getNet]
      }
    }
  }
  return $nets
}

set far_groups {}
if { $level == "ccu_top" } {
  set far_limit [expr {40 * $dbu}]
  set ungated [ungated_nets $clock_net]
  set far_ungated {}
  set far_count 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } { continue }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } { continue }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far {}
    foreach term [$net getITerms] {
      if { $term == $driver || ![string match SDF* [[[$term getInst] getMaster] getName]] } { continue }
      lassign [[$term getInst] getLocation] x y
      if { abs($x - $driver_x) + abs($y - $driver_y) > $far_limit } {
        lappend far [list $term $x $y]
      }
    }
    if { $far == {} } { continue }
    if { [lsearch -exact $ungated $net] >= 0 } {
      foreach entry $far {
        [lindex $entry 0] disconnect
        lappend far_ungated $entry
      }
      puts "CTS $level: [llength $far] registers more than 40 um from [[$driver getInst] getName] taken off the tree"
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach entry $far {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    set name clkbuf_far_$far_count
    incr far_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
    set far_net [odb::dbNet_create $block ${name}_net]
    $far_net setSigType CLOCK
    foreach entry $far {
      [lindex $entry 0] disconnect
      [lindex $entry 0] connect $far_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    puts "CTS $level: $name drives [llength $far] gated registers more than 40 um from [[$driver getInst] getName]"
  }

  # Tree buffers left with no load are removed, from the leaves up.
  set removed 1
  while { $removed } {
    set removed 0
    foreach inst [$block getInsts] {
      if { ![string match BUF* [[$inst getMaster] getName]] } { continue }
      set out_net [[$inst findITerm Y] getNet]
      if { $out_net == "NULL" || [$out_net getSigType] != "CLOCK" } { continue }
      if { [llength [$out_net getITerms]] == 1 && [llength [$out_net getBTerms]] == 0 } {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        incr removed
      }
    }
  }

  # Groups: each far register joins the first group whose seed lies within 30 um.
  set group_limit [expr {30 * $dbu}]
  set seeds {}
  foreach entry $far_ungated {
    lassign $entry term x y
    set found -1
    for { set i 0 } { $i < [llength $seeds] } { incr i } {
      lassign [lindex $seeds $i] seed_x seed_y
      if { abs($x - $seed_x) + abs($y - $seed_y) <= $group_limit } {
        set found $i
        break
      }
    }
    if { $found < 0 } {
      lappend seeds [list $x $y]
      lappend far_groups [list $entry]
    } else {
      lset far_groups $found [concat [lindex $far_groups $found] [list $entry]]
    }
  }
  puts "CTS $level: [llength $far_ungated] far registers of the ungated tree in [llength $far_groups] groups"
  detailed_placement
}

# LONG LEAF WIRES
# In the central partition the macro row keeps the tree's buffers to either
# side of it, and some nets ran 60 to 120 um from their buffer to registers
# and SRAMs beyond it: 154.7 ps of clock slew after routing (R04), against
# 60 ps. On the top a register 38 um from its buffer reached 92.3 ps (R07).
# A register or SRAM that lies more than 30 um (top: 25 um, the far
# registers being gone) from its net's driver moves to the nearest leaf net
# of the same tree (same gate or root) whose driver is within that reach,
# which keeps its arrival. Where the tree has none, the far loads are
# grouped (20 um) and each group gets a buffer on their net, placed at the
# member nearest the group's centre; such a buffer made a quadrant port
# register 24 ps late (R08, port-register skew 70 ps).
proc tree_root { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } { return $net }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } { return $net }
    set net [[$inst findITerm A] getNet]
  }
}
set leaf_nets [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } { continue }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } { continue }
  foreach term [$net getITerms] {
    if { [string match SDF* [[[$term getInst] getMaster] getName]] } {
      lassign [term_center $driver] x y
      dict lappend leaf_nets [[tree_root $net] getName] [list $net $x $y]
      break
    }
  }
}
set near_limit [expr {($level == "ccu_top" ? 25 : 30) * $dbu}]
set local_limit [expr {20 * $dbu}]
set local_count 0
set moved_count 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } { continue }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } { continue }
  lassign [term_center $driver] driver_x driver_y
  set groups {}
  set seeds {}
  foreach term [$net getITerms] {
    if { $term == $driver || [$term getIoType] != "INPUT" } { continue }
    set master [[$term getInst] getMaster]
    if { ![string match SDF* [$master getName]] && ![$master isBlock] } { continue }
    lassign [term_center $term] x y
    if { abs($x - $driver_x) + abs($y - $driver_y) <= $near_limit } { continue }
    set nearest {}
    set nearest_distance $near_limit
    set root [[tree_root $net] getName]
    if { [dict exists $leaf_nets $root] } {
      foreach leaf [dict get $leaf_nets $root] {
        lassign $leaf leaf_net leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if { $leaf_net != $net && $distance <= $nearest_distance } {
          set nearest $leaf_net
          set nearest_distance $distance
        }
      }
    }
    if { $nearest != {} } {
      $term disconnect
      $term connect $nearest
      incr moved_count
      continue
    }
    set found -1
    for { set i 0 } { $i < [llength $seeds] } { incr i } {
      lassign [lindex $seeds $i] seed_x seed_y
      if { abs($x - $seed_x) + abs($y - $seed_y) <= $local_limit } {
        set found $i
        break
      }
    }
    if { $found < 0 } {
      lappend seeds [list $x $y]
      lappend groups [list [list $term $x $y]]
    } else {
      lset groups $found [concat [lindex $groups $found] [list [list $term $x $y]]]
    }
  }
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set center_x [expr {$sum_x / [llength $group]}]
    set center_y [expr {$sum_y / [llength $group]}]
    set best_distance 1e18
    foreach entry $group {
      lassign $entry term x y
      set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
      if { $distance < $best_distance } {
        set best_distance $distance
        set place_x $x
        set place_y $y
      }
    }
    set name clkbuf_local_$local_count
    incr local_count
    set size [expr {[llength $group] > 8 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $size] $name]
    set local_net [odb::dbNet_create $block ${name}_net]
    $local_net setSigType CLOCK
    foreach entry $group {
      [lindex $entry 0] disconnect
      [lindex $entry 0] connect $local_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $local_net
    $buffer setLocation [expr {round($place_x)}] [expr {round($place_y)}]
    $buffer setPlacementStatus PLACED
  }
}
puts "CTS $level: registers and SRAMs more than [expr {$near_limit / $dbu}] um from their tree buffer: $moved_count moved to a nearer leaf, $local_count local buffers for the rest"
if { $level == "ccu_top" } {
  repair_clock_nets
}
detailed_placement

# PATHS THROUGH THE CHANNELS
# A grid of 2 um cells over the die: a cell is free where no partition lies
# (the wire may run there), and placeable where a buffer may also stand (not
# under a placement blockage, away from the die edge). One breadth-first
# search from the clock port gives the shortest free path to any cell.
proc build_channel_grid { start_x start_y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step 2.0
  set ::grid_step $step
  set ::grid_nx [expr {int([$die dx] / $dbu / $step)}]
  set ::grid_ny [expr {int([$die dy] / $dbu / $step)}]
  set die_w [expr {[$die dx] / double($dbu)}]
  set die_h [expr {[$die dy] / double($dbu)}]
  set hard {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend hard [list [expr {[$box xMin] / double($dbu) - 0.5}] [expr {[$box yMin] / double($dbu) - 0.5}] \
        [expr {[$box xMax] / double($dbu) + 0.5}] [expr {[$box yMax] / double($dbu) + 0.5}]]
    }
  }
  set soft {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend soft [list [expr {[$box xMin] / double($dbu) - 1.0}] [expr {[$box yMin] / double($dbu) - 1.0}] \
      [expr {[$box xMax] / double($dbu) + 1.0}] [expr {[$box yMax] / double($dbu) + 1.0}]]
  }
  array unset ::grid_free
  array unset ::grid_place
  for { set i 0 } { $i < $::grid_nx } { incr i } {
    for { set j 0 } { $j < $::grid_ny } { incr j } {
      set x [expr {($i + 0.5) * $step}]
      set y [expr {($j + 0.5) * $step}]
      set free 1
      foreach box $hard {
        lassign $box x0 y0 x1 y1
        if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } { set free 0; break }
      }
      set place [expr {$free && $x > 2.0 && $x < $die_w - 2.0 && $y > 2.0 && $y < $die_h - 2.0}]
      if { $place } {
        foreach box $soft {
          lassign $box x0 y0 x1 y1
          if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } { set place 0; break }
        }
      }
      set ::grid_free($i,$j) $free
      set ::grid_place($i,$j) $place
    }
  }
  # Search from the free cell nearest the start.
  lassign [nearest_grid_cell $start_x $start_y grid_free] si sj
  array unset ::grid_parent
  set ::grid_parent($si,$sj) {}
  set frontier [list [list $si $sj]]
  while { $frontier != {} } {
    set next {}
    foreach cell $frontier {
      lassign $cell i j
      foreach {di dj} {1 0 -1 0 0 1 0 -1} {
        set ni [expr {$i + $di}]
        set nj [expr {$j + $dj}]
        if { $ni < 0 || $nj < 0 || $ni >= $::grid_nx || $nj >= $::grid_ny } { continue }
        if { !$::grid_free($ni,$nj) || [info exists ::grid_parent($ni,$nj)] } { continue }
        set ::grid_parent($ni,$nj) [list $i $j]
        lappend next [list $ni $nj]
      }
    }
    set frontier $next
  }
}

proc nearest_grid_cell { x y kind } {
  set best {}
  set best_distance 1e18
  for { set i 0 } { $i < $::grid_nx } { incr i } {
    for { set j 0 } { $j < $::grid_ny } { incr j } {
      if { ![set ::${kind}($i,$j)] } { continue }
      set distance [expr {abs(($i + 0.5) * $::grid_step - $x) + abs(($j + 0.5) * $::grid_step - $y)}]
      if { $distance < $best_distance } {
        set best [list $i $j]
        set best_distance $distance
      }
    }
  }
  return $best
}

# The path from the port to the placeable cell nearest (x, y), in um, as a
# list of points from the port.
proc channel_path { x y } {
  lassign [nearest_grid_cell $x $y grid_place] i j
  if { ![info exists ::grid_parent($i,$j)] } {
    error "no free path from the clock port to ($x, $y)"
  }
  set points {}
  set cell [list $i $j]
  while { $cell != {} } {
    lassign $cell i j
    set points [linsert $points 0 [list [expr {($i + 0.5) * $::grid_step}] [expr {($j + 0.5) * $::grid_step}] $::grid_place($i,$j)]]
    set cell $::grid_parent($i,$j)
  }
  return $points
}

# Each partition's clock pin is fed from the clock port by a buffered wire of
# its own, along the west strip and the channels, with a buffer every 60 um
# at most and one beside the pin. Then the two sides are matched at the slow
# corner: a partition's registers are clocked at its pin's arrival plus its
# insertion delay (its view's max_clock_tree_path), the top's at their mean
# arrival. Delay buffers go between the port and the register tree until it
# reaches the latest partition, then ahead of each partition's wire until it
# reaches the registers.
proc partition_insertion { master_name } {
  set file [open $::env(FLOW_OUT)/$master_name/${master_name}_ss.lib]
  set text [read $file]
  close $file
  if { ![regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion] } {
    error "no max_clock_tree_path on clk in the slow view of $master_name"
  }
  return $insertion
}

# The mean arrival at the top's registers on the tree (the far groups,
# matched on their own, left out).
set far_nets {}
proc register_arrival {} {
  estimate_parasitics -placement
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match SDF* [[$inst getMaster] getName]] } {
      if { [lsearch -exact $::far_nets [[$inst findITerm CLK] getNet]] >= 0 } { continue }
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      if { abs($arrival) < 1e9 } {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
  }
  return [expr {$sum / $count}]
}

# The mean arrival at the registers that a group driver clocks.
proc group_arrival { driver } {
  set sum 0.0
  set count 0
  foreach term [[[$driver findITerm Y] getNet] getITerms] {
    if { [$term getIoType] != "INPUT" } { continue }
    set sum [expr {$sum + [pin_arrival $term]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# A delay buffer beside the given load, between it and its net.
proc delay_before { term } {
  set inst [$term getInst]
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set net [$term getNet]
  set buffer [clock_buffer BUFx4_ASAP7_75t_L $net [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  $term disconnect
  $term connect [[$buffer findITerm Y] getNet]
  return [$buffer findITerm A]
}

proc pin_arrival { term } {
  return [get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] arrival_max_rise]
}

# Clock buffers keep 3 um apart. The top's delay chains stood beside the
# clock port and the partitions' wires shared their buffer points, and two
# clusters of clock buffers set the top's static drop at 1.49% (R10). A
# buffer goes to the nearest point of rings 3 um apart around its place
# that keeps the distance, off the partitions and the die edge.
set clock_points {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
proc spread_point { x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  for { set ring 0 } { $ring <= 7 } { incr ring } {
    set steps [expr {$ring == 0 ? 1 : 8 * $ring}]
    for { set step 0 } { $step < $steps } { incr step } {
      set angle [expr {2 * 3.14159265 * $step / $steps}]
      set point_x [expr {$x + 3.0 * $ring * cos($angle)}]
      set point_y [expr {$y + 3.0 * $ring * sin($angle)}]
      if { $point_x < 1.0 || $point_y < 1.0 || $point_x > $width - 1.0 || $point_y > $height - 1.0 } { continue }
      set free 1
      foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if { $point_x > $x0 - 1.0 && $point_x < $x1 + 1.0 && $point_y > $y0 - 1.0 && $point_y < $y1 + 1.0 } {
          set free 0
          break
        }
      }
      if { !$free } { continue }
      foreach other $::clock_points {
        if { hypot([lindex $other 0] - $point_x, [lindex $other 1] - $point_y) < 3.0 } {
          set free 0
          break
        }
      }
      if { $free } {
        lappend ::clock_points [list $point_x $point_y]
        return [list $point_x $point_y]
      }
    }
  }
  lappend ::clock_points [list $x $y]
  return [list $x $y]
}

set clock_buffer_count 0
proc clock_buffer { master input_net x y } {
  set block [ord::get_db_block]
  lassign [spread_point $x $y] x y
  set name clkbuf_[expr {$::level == "ccu_top" ? "top" : "port"}]_$::clock_buffer_count
  incr ::clock_buffer_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A delay buffer beside the port, ahead of the given loads of the port's net.
proc delay_ahead { loads x y } {
  set buffer [clock_buffer BUFx4_ASAP7_75t_L $::root_net $x $y]
  set net [[$buffer findITerm Y] getNet]
  foreach term $loads {
    $term disconnect
    $term connect $net
  }
  return [$buffer findITerm A]
}

# CLOCK GATES
# The tree builder balances the branches behind the top's 26 clock gates
# coarsely against the rest: on the routed top of R05 the gated link and
# fill-port registers were clocked 110 to 180 ps before the ungated ones,
# which set both the setup miss (an input port's budget counts from a
# register near the mean) and the hold misses. Each gate whose registers sit
# more than 10 ps early gets delay buffers ahead of its clock pin, counted
# from the measured stage delay, in up to three rounds.
proc gated_registers { gate } {
  set registers {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while { $pending != {} } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net == "NULL" } { continue }
    foreach term [$net getITerms] {
      if { [$term getIoType] != "INPUT" } { continue }
      set master [[[$term getInst] getMaster] getName]
      if { [string match BUF* $master] } {
        lappend pending [[[$term getInst] findITerm Y] getNet]
      } elseif { [string match SDF* $master] } {
        lappend registers $term
      }
    }
  }
  return $registers
}

if { $partition_clocks != {} } {
  set die [$block getDieArea]
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set port_x [expr {[$port_box xMin] / double($dbu)}]
  set port_y [expr {[$port_box yMin] / double($dbu)}]
  set central_box [[$block findInst u_central] getBBox]
  set strip_x [expr {([$central_box xMin] / double($dbu)) / 2.0}]
  # One BUFx16f beside the port drives every branch below: left to the
  # port's own driver, 45 branch heads slowed the port by some 180 ps, and
  # each branch taken off it sped up the others.
  set register_loads [$clock_net getITerms]
  set root_buffer [clock_buffer BUFx16f_ASAP7_75t_L $clock_net [expr {$port_x + 1.0}] $port_y]
  set root_net [[$root_buffer findITerm Y] getNet]
  foreach term $register_loads {
    $term disconnect
    $term connect $root_net
  }

  set partition_heads {}
  foreach term $partition_clocks {
    set partition [$term getInst]
    lassign [term_center $term] pin_x pin_y
    set pin_x [expr {$pin_x / double($dbu)}]
    set pin_y [expr {$pin_y / double($dbu)}]
    # The wire leaves the port eastward, turns in the west strip, and runs
    # along the channel beside the pin.
    set box [$partition getBBox]
    if { [[$partition getMaster] getName] == "ccu_central" } {
      set points [list [list $port_x $port_y] [list $pin_x $pin_y]]
    } else {
      set channel_y [expr {$pin_y > $port_y ? $pin_y - 4.0 : $pin_y + 4.0}]
      set points [list [list $port_x $port_y] [list $strip_x $port_y] [list $strip_x $channel_y] [list $pin_x $channel_y]]
    }
    set net $root_net
    set head {}
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      lassign $a x0 y0
      lassign $b x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set steps [expr {int(ceil($length / 60.0))}]
      for { set step 1 } { $step <= $steps } { incr step } {
        set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
        set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
        set buffer [clock_buffer BUFx12_ASAP7_75t_L $net $x $y]
        if { $head == {} } { set head [$buffer findITerm A] }
        set net [[$buffer findITerm Y] getNet]
      }
    }
    $term connect $net
    dict set partition_heads [$partition getName] $head
  }

  # Each group of far registers: a BUFx8 beside them, fed from a buffer at
  # the port over the shortest free path, with a BUFx12 at the last
  # placeable point before each 60 um of wire.
  set group_heads {}
  set group_drivers {}
  if { $far_groups != {} } {
    build_channel_grid $port_x $port_y
  }
  set group_index 0
  foreach group $far_groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
      set sum_x [expr {$sum_x + [lindex $entry 1] / double($dbu)}]
      set sum_y [expr {$sum_y + [lindex $entry 2] / double($dbu)}]
    }
    set group_x [expr {$sum_x / [llength $group]}]
    set group_y [expr {$sum_y / [llength $group]}]
    set points [channel_path $group_x $group_y]
    set buffer [clock_buffer BUFx12_ASAP7_75t_L $root_net $port_x $port_y]
    set head [$buffer findITerm A]
    set net [[$buffer findITerm Y] getNet]
    set run 0.0
    set last_place {}
    set previous [lindex $points 0]
    set buffers 1
    foreach point [lrange $points 1 end-1] {
      set run [expr {$run + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      set previous $point
      if { [lindex $point 2] } { set last_place $point }
      if { $run >= 58.0 && $last_place != {} } {
        set buffer [clock_buffer BUFx12_ASAP7_75t_L $net [lindex $last_place 0] [lindex $last_place 1]]
        set net [[$buffer findITerm Y] getNet]
        set run [expr {abs([lindex $point 0] - [lindex $last_place 0]) + abs([lindex $point 1] - [lindex $last_place 1])}]
        set last_place {}
        incr buffers
      }
    }
    lassign [lindex $points end] end_x end_y
    set driver [clock_buffer BUFx8_ASAP7_75t_L $net $end_x $end_y]
    $driver rename clkbuf_far_group_$group_index
    set driver_net [[$driver findITerm Y] getNet]
    foreach entry $group {
      [lindex $entry 0] connect $driver_net
    }
    lappend group_heads $head
    lappend group_drivers $driver
    lappend far_nets $driver_net
    puts [format "CTS %s: far group %d, %d registers near (%.1f, %.1f) um, %d buffers over %d um of path" \
      $level $group_index [llength $group] $group_x $group_y $buffers [expr {round([llength $points] * $::grid_step)}]]
    incr group_index
  }
  detailed_placement

  # Where each far group's buffers stand after legalization.
  foreach driver $group_drivers {
    puts [format "CTS %s: far group of %s at %.1f ps before matching" $level [$driver getName] [group_arrival $driver]]
  }

  # The latest partition or far group sets the registers' arrival.
  set target [register_arrival]
  foreach term $partition_clocks {
    set latest [expr {[pin_arrival $term] + [partition_insertion [[[$term getInst] getMaster] getName]]}]
    set target [expr {max($target, $latest)}]
  }
  foreach driver $group_drivers {
    set target [expr {max($target, [group_arrival $driver])}]
  }
  set registers [register_arrival]
  puts [format "CTS %s: top registers at %.1f ps, latest partition or far group at %.1f ps" $level $registers $target]

  # Each timing update after a clock edit is slow, so the delay of one
  # BUFx4 stage is measured once and chains are added whole, then corrected.
  set register_head [delay_ahead $register_loads [expr {$port_x + 1.0}] $port_y]
  set after_one [register_arrival]
  set register_head [delay_ahead [list $register_head] [expr {$port_x + 1.0}] $port_y]
  set after_one [register_arrival]
  set register_head [delay_ahead [list $register_head] [expr {$port_x + 1.0}] $port_y]
  set after_two [register_arrival]
  set stage_delay [expr {max(5.0, $after_two - $after_one)}]
  set after_one $after_two
  set added 3
  set count [expr {int(ceil(($target - 10.0 - $after_one) / $stage_delay))}]
  for { set i 0 } { $i < $count && $added < 40 } { incr i } {
    set register_head [delay_ahead [list $register_head] [expr {$port_x + 1.0}] $port_y]
    incr added
  }
  while { [register_arrival] < $target - 10.0 && $added < 40 } {
    set register_head [delay_ahead [list $register_head] [expr {$port_x + 1.0}] $port_y]
    incr added
  }
  detailed_placement
  set registers [register_arrival]
  puts [format "CTS %s: %d delay buffers ahead of the register tree (%.1f ps a stage), registers at %.1f ps" \
    $level $added $stage_delay $registers]

  # Clock gates early against the ungated registers get their delay here,
  # before the partitions and far groups are matched to the registers.
  set gates {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } { lappend gates $inst }
  }
  for { set pass 0 } { $pass < 3 } { incr pass } {
    estimate_parasitics -placement
    set gated_sum 0.0
    set gated_count 0
    set gate_means {}
    foreach gate $gates {
      set terms [gated_registers $gate]
      set sum 0.0
      foreach term $terms { set sum [expr {$sum + [pin_arrival $term]}] }
      lappend gate_means [expr {$terms == {} ? {} : $sum / [llength $terms]}]
      set gated_sum [expr {$gated_sum + $sum}]
      incr gated_count [llength $terms]
    }
    set all [register_arrival]
    set all_count 0
    foreach inst [$block getInsts] {
      if { [string match SDF* [[$inst getMaster] getName]] && [lsearch -exact $far_nets [[$inst findITerm CLK] getNet]] < 0 } { incr all_count }
    }
    set ungated [expr {($all * $all_count - $gated_sum) / ($all_count - $gated_count)}]
    set padded 0
    foreach gate $gates mean $gate_means {
      if { $mean == {} } { continue }
      if { $pass == 0 } {
        puts [format "CTS %s: gate %s registers at %.1f ps, ungated registers at %.1f ps" $level [$gate getName] $mean $ungated]
      }
      set gap [expr {$ungated - $mean}]
      if { $gap > 10.0 } {
        set count [expr {max(1, int(round($gap / $stage_delay)))}]
        set head [$gate findITerm CLK]
        for { set i 0 } { $i < $count } { incr i } {
          set head [delay_before $head]
        }
        incr padded $count
      }
    }
    puts [format "CTS %s: gates round %d, %d gated and %d ungated registers (%.1f ps), %d delay buffers ahead of gates" \
      $level $pass $gated_count [expr {$all_count - $gated_count}] $ungated $padded]
    if { $padded == 0 } { break }
    detailed_placement
  }
  set registers [register_arrival]
  puts [format "CTS %s: registers at %.1f ps after the gates" $level $registers]

  # Partitions and far groups: the count from the stage delay, then one
  # more stage where a side still falls short by more than 10 ps.
  set partition_pads {}
  foreach term $partition_clocks {
    set name [[$term getInst] getName]
    set insertion [partition_insertion [[[$term getInst] getMaster] getName]]
    set count [expr {int(round(($registers - [pin_arrival $term] - $insertion) / $stage_delay))}]
    set head [dict get $partition_heads $name]
    for { set i 0 } { $i < $count && $i < 40 } { incr i } {
      set head [delay_ahead [list $head] [expr {$port_x + 1.0}] $port_y]
    }
    dict set partition_heads $name $head
    dict set partition_pads $name [expr {max(0, $count)}]
  }
  if { $group_drivers != {} } {
    set latest_group 0.0
    foreach driver $group_drivers {
      set latest_group [expr {max($latest_group, [group_arrival $driver])}]
    }
    set shared_count [expr {int(floor(($registers - $latest_group) / $stage_delay))}]
    set shared {}
    for { set i 0 } { $i < $shared_count && $i < 40 } { incr i } {
      set shared [delay_ahead [expr {$shared == {} ? $group_heads : [list $shared]}] [expr {$port_x + 1.0}] $port_y]
    }
    puts "CTS $level: [expr {max(0, $shared_count)}] delay buffers shared by the far groups"
    estimate_parasitics -placement
    set arrivals {}
    foreach driver $group_drivers {
      lappend arrivals [group_arrival $driver]
    }
    set new_heads {}
    foreach driver $group_drivers head $group_heads arrival $arrivals {
      set count [expr {int(round(($registers - $arrival) / $stage_delay))}]
      for { set i 0 } { $i < $count && $i < 40 } { incr i } {
        set head [delay_before $head]
      }
      lappend new_heads $head
    }
    set group_heads $new_heads
  }
  detailed_placement
  estimate_parasitics -placement
  for { set pass 0 } { $pass < 3 } { incr pass } {
    set short 0
    foreach term $partition_clocks {
      set name [[$term getInst] getName]
      set insertion [partition_insertion [[[$term getInst] getMaster] getName]]
      set gap [expr {$registers - [pin_arrival $term] - $insertion}]
      if { $gap > 10.0 } {
        set count [expr {max(1, int(round($gap / $stage_delay)))}]
        for { set i 0 } { $i < $count } { incr i } {
          dict set partition_heads $name [delay_ahead [list [dict get $partition_heads $name]] [expr {$port_x + 1.0}] $port_y]
          dict incr partition_pads $name
        }
        incr short
      }
    }
    if { $short == 0 } { break }
    estimate_parasitics -placement
  }
  for { set pass 0 } { $pass < 3 } { incr pass } {
    set new_heads {}
    set short 0
    foreach driver $group_drivers head $group_heads {
      set gap [expr {$registers - [group_arrival $driver]}]
      if { $gap > 10.0 } {
        set count [expr {max(1, int(round($gap / $stage_delay)))}]
        for { set i 0 } { $i < $count } { incr i } {
          set head [delay_before $head]
        }
        incr short
      }
      lappend new_heads $head
    }
    set group_heads $new_heads
    if { $short == 0 } { break }
    estimate_parasitics -placement
  }

  # Spread over rings around the port, a chain's stages are slower than
  # the one measured, and the far groups came out 107 to 170 ps late (R11).
  # A partition or far group later than the registers by more than half a
  # stage loses the first delay buffer of its own chain, one a pass.
  proc trim_chain { head } {
    set buffer [$head getInst]
    if { [[$buffer getMaster] getName] != "BUFx4_ASAP7_75t_L" } { return $head }
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    set loads {}
    foreach term [$output_net getITerms] {
      if { [$term getIoType] == "INPUT" } { lappend loads $term }
    }
    if { [llength $loads] != 1 } { return $head }
    set head [lindex $loads 0]
    $head disconnect
    $head connect $input_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    return $head
  }
  for { set pass 0 } { $pass < 10 } { incr pass } {
    set trimmed 0
    foreach term $partition_clocks {
      set name [[$term getInst] getName]
      set insertion [partition_insertion [[[$term getInst] getMaster] getName]]
      if { [pin_arrival $term] + $insertion - $registers > 0.5 * $stage_delay } {
        set head [dict get $partition_heads $name]
        set new_head [trim_chain $head]
        if { $new_head != $head } {
          dict set partition_heads $name $new_head
          dict incr partition_pads $name -1
          incr trimmed
        }
      }
    }
    set new_heads {}
    foreach driver $group_drivers head $group_heads {
      if { [group_arrival $driver] - $registers > 0.5 * $stage_delay } {
        set new_head [trim_chain $head]
        if { $new_head != $head } { incr trimmed }
        set head $new_head
      }
      lappend new_heads $head
    }
    set group_heads $new_heads
    puts "CTS $level: late chains pass $pass, $trimmed delay buffers taken out"
    if { $trimmed == 0 } { break }
    estimate_parasitics -placement
  }
  detailed_placement
  estimate_parasitics -placement
  foreach term $partition_clocks {
    set name [[$term getInst] getName]
    set insertion [partition_insertion [[[$term getInst] getMaster] getName]]
    puts [format "CTS %s: %s clock pin at %.1f ps after %d delay buffers, its registers at about %.1f ps" \
      $level $name [pin_arrival $term] [dict get $partition_pads $name] [expr {[pin_arrival $term] + $insertion}]]
  }
  foreach driver $group_drivers {
    puts [format "CTS %s: far group of %s at %.1f ps" $level [$driver getName] [group_arrival $driver]]
  }
}

# PORT REGISTERS
# Sign-off holds every register on a port path within 50 ps of the mean
# arrival over all registers, and the tree builder balances only the tree
# as a whole: the central partition's port registers spread from 57 ps
# before that mean to 67 ps after it (R08). A port register more than 30 ps
# off the mean here moves to the leaf net of its own tree, driven within
# 25 um of it, whose registers are clocked nearest the mean. Early ones
# with no such leaf share a delay buffer ahead of their clock pins, one for
# each leaf. A late one looks for a leaf up to 60 um away, and where its
# tree starts at a clock gate the gate takes its clock from one level up.
# From the second round a late one with neither takes its own leaf buffer's
# input net, one buffer earlier, one register on each such net: with that
# step open to every register from the first round and a 20 ps window, the
# quadrant's upper tree nets took 64 registers and the port registers
# spread to 70 ps. Three rounds of changes, then one that only measures.
# Without the step above the leaf buffer one register was 75 ps late after
# routing (R10), the estimate having read 50 ps or less.


# LOADED CLOCK NETS
# Registers moved onto a leaf lengthen its wire: leaves loaded by this step
# reached 62.6 ps of clock slew at TT after routing (R10), against 60 ps.
# A leaf takes at most three moved registers, and a net that this step
# loaded gets a larger driver while its slowest clock pin is above 45 ps on
# the slow corner's estimate.
proc clock_pin_slew { net } {
  set worst 0.0
  foreach term [$net getITerms] {
    if { [$term getIoType] != "INPUT" } { continue }
    set slew [get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}
proc upsize_loaded_drivers { nets } {
  set upsized 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } { continue }
    set inst [$driver getInst]
    while { [clock_pin_slew $net] > 45.0 } {
      set next [dict get {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
        BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L {}} [[$inst getMaster] getName]]
      if { $next == {} } { break }
      $inst swapMaster [[ord::get_db] findMaster $next]
      incr upsized
    }
  }
  return $upsized
}

set port_registers [port_registers]
set port_registers [lsort -unique $port_registers]
# In the central partition the routed mean came out 32 ps before this
# estimate's while its latest port register kept its estimated arrival
# (R10), so late registers there are taken from 15 ps.
set port_window 30.0
set late_window [expr {$level == "ccu_central" ? 15.0 : $port_window}]
set raised_nets [dict create]
set port_reach [expr {25 * $dbu}]
set leaf_moves [dict create]
set loaded_nets [dict create]
for { set round 0 } { $round < 4 } { incr round } {
  estimate_parasitics -placement
  set sum 0.0
  set count 0
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if { ![string match SDF* [[$inst getMaster] getName]] } { continue }
    set term [$inst findITerm CLK]
    set arrival [pin_arrival $term]
    if { abs($arrival) > 1e9 } { continue }
    set sum [expr {$sum + $arrival}]
    incr count
    dict lappend leaves [[$term getNet] getName] $arrival
  }
  set mean [expr {$sum / $count}]
  set leaf_list {}
  dict for {name arrivals} $leaves {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } { continue }
    if { [dict exists $leaf_moves $name] && [dict get $leaf_moves $name] >= 3 } { continue }
    lassign [term_center $driver] x y
    set leaf_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend leaf_list [list $net [[tree_root $net] getName] $x $y $leaf_mean [llength $arrivals]]
  }
  set moved 0
  set delayed 0
  set raised 0
  set outside 0
  set over_limit 0
  set worst 0.0
  set early [dict create]
  set late_gates [dict create]
  foreach inst $port_registers {
    set term [$inst findITerm CLK]
    set arrival [pin_arrival $term]
    set offset [expr {$arrival - $mean}]
    set worst [expr {max($worst, abs($offset))}]
    if { abs($offset) > 50.0 } { incr over_limit }
    if { $offset >= -$port_window && $offset <= $late_window } { continue }
    incr outside
    if { $round == 3 } {
      if { abs($offset) > 30.0 } {
        puts [format "CTS %s: port register %s %.1f ps off the mean after the last round" $level [$inst getName] $offset]
      }
      continue
    }
    set net [$term getNet]
    set root [[tree_root $net] getName]
    lassign [term_center $term] x y
    set best {}
    set best_offset [expr {abs($offset) - 5.0}]
    foreach reach [list $port_reach [expr {$offset > 0 ? 1.6 * $port_reach : $port_reach}] \
                     [expr {$offset > 0 ? 2.4 * $port_reach : $port_reach}]] {
      foreach leaf $leaf_list {
        lassign $leaf leaf_net leaf_root leaf_x leaf_y leaf_mean
        if { $leaf_net == $net || $leaf_root != $root } { continue }
        if { [dict exists $leaf_moves [$leaf_net getName]] && [dict get $leaf_moves [$leaf_net getName]] >= 3 } { continue }
        if { abs($x - $leaf_x) + abs($y - $leaf_y) > $reach } { continue }
        if { abs($leaf_mean - $mean) < $best_offset } {
          set best $leaf_net
          set best_offset [expr {abs($leaf_mean - $mean)}]
        }
      }
      if { $best != {} } { break }
    }
    set driver [$net getFirstOutput]
    set parent {}
    if { $offset > 0 && $round > 0 && $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
      set parent_pin [[$driver getInst] findITerm A]
      if { ![dict exists $raised_nets [[$parent_pin getNet] getName]] && abs([pin_arrival $parent_pin] - $mean) < abs($offset) - 5.0 } {
        set parent [$parent_pin getNet]
      }
    }
    if { $best != {} && [llength [$net getITerms]] > 2 } {
      $term disconnect
      $term connect $best
      dict incr leaf_moves [$best getName]
      dict set loaded_nets [$best getName] 1
      incr moved
    } elseif { $offset < 0 } {
      dict lappend early [$net getName] $term
    } elseif { $parent != {} && [llength [$net getITerms]] > 2 } {
      $term disconnect
      $term connect $parent
      dict set loaded_nets [$parent getName] 1
      dict set raised_nets [$parent getName] 1
      incr raised
    } elseif { [[tree_root $net] getFirstOutput] != "NULL" && $round < 2 } {
      dict set late_gates [[[tree_root $net] getFirstOutput] getInst] 1
    } elseif { $round == 2 } {
      puts [format "CTS %s: port register %s %.1f ps after the mean, no earlier clock net within reach" \
        $level [$inst getName] $offset]
    }
  }
  if { $round == 3 } {
    set worst_slew 0.0
    set slew_pin {}
    foreach register [$block getInsts] {
      if { ![string match SDF* [[$register getMaster] getName]] } { continue }
      set slew [get_property [get_pins [$register getName]/CLK] slew_max]
      if { $slew > $worst_slew } {
        set worst_slew $slew
        set slew_pin [$register getName]/CLK
      }
    }
    puts [format "CTS %s: worst register clock slew %.1f ps on the estimate (%s)" $level $worst_slew $slew_pin]
    puts [format "CTS %s: port registers measured, %d of %d outside the window (%.0f ps) around the mean of %.1f ps, %d more than 50 ps (worst %.1f ps)" \
      $level $outside [llength $port_registers] $port_window $mean $over_limit $worst]
    break
  }

  # A late gated tree with no earlier leaf takes its gate's clock one
  # buffer further up.
  set lifted 0
  foreach gate [dict keys $late_gates] {
    if { ![string match ICG* [[$gate getMaster] getName]] } { continue }
    set clock_pin [$gate findITerm CLK]
    set driver [[$clock_pin getNet] getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } { continue }
    set parent [[[$driver getInst] findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    incr lifted
  }
  set late_gates [dict create]

  # Early registers of one leaf share a delay buffer.
  dict for {name terms} $early {
    set sum_x 0.0
    set sum_y 0.0
    foreach term $terms {
      lassign [term_center $term] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set buffer [clock_buffer BUFx4_ASAP7_75t_L [$block findNet $name] \
      [expr {$sum_x / [llength $terms] / $dbu}] [expr {$sum_y / [llength $terms] / $dbu}]]
    foreach term $terms {
      $term disconnect
      $term connect [[$buffer findITerm Y] getNet]
    }
    dict set loaded_nets [[[$buffer findITerm Y] getNet] getName] 1
    incr delayed [llength $terms]
  }
  detailed_placement
  estimate_parasitics -placement
  set upsized [upsize_loaded_drivers [lmap name [dict keys $loaded_nets] {$block findNet $name}]]
  puts [format "CTS %s: port registers round %d, %d of %d outside the window (%.0f ps) around the mean of %.1f ps, %d more than 50 ps (worst %.1f ps), %d moved to another leaf, %d to their leaf's input net, %d delayed in %d groups, %d gates lifted, %d drivers upsized" \
    $level $round $outside [llength $port_registers] $port_window $mean $over_limit $worst $moved $raised $delayed [dict size $early] $lifted $upsized]
  if { $moved + $raised + $delayed + $lifted + $upsized == 0 } { break }
  if { $upsized > 0 } { detailed_placement }
}

# KITS FOR THE TREE
# The top's tree puts buffers along channel stretches that held no cell at
# placement, beyond every kit's reach (R09: a tree buffer 22.8 um from the
# nearest kit). The kit step runs again, and its new flops clock from the
# nearest ungated leaf.
if { $level == "ccu_top" } {
  set kit_clock_leaves {}
  foreach leaf [ungated_leaf_drivers $clock_net] {
    lassign [term_center [$leaf findITerm Y]] x y
    lappend kit_clock_leaves [list [[$leaf findITerm Y] getNet] $x $y]
  }
  source flow/tcl/spares.tcl
  detailed_placement
  foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] } { $inst setPlacementStatus FIRM }
  }
}

# Port budgets now count from the tree's mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_sdc [sdc_file func]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
hold_compare_margin
detailed_placement
write_db $out/cts_tree.odb
stage_time tree $stage_start
estimate_parasitics -placement
foreach view_corner $corners {
  puts [format "TIMING %s tree %s setup WNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $level $view_corner \
    [sta::worst_slack -max -corner $view_corner] [sta::worst_slack -min -corner $view_corner] \
    [sta::total_negative_slack -min -corner $view_corner]]
}
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/cts_tree_hold.rpt
report_clock_skew > $out/cts_tree_skew.rpt

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
# Hold gets its global-route margins here already. At global routing each
# delay cell is rerouted at once, and there the central partition's repair
# took 83 minutes (R08) and about two hours (R12).
hold_uncertainty repair
repair_hold [expr {$level == "ccu_top" ? 20 : 22}]
hold_uncertainty sign-off
detailed_placement
check_placement -verbose
global_connect
stage_time repair_timing $stage_start

# REPORTS
estimate_parasitics -placement
report_cell_counts cts
foreach view_corner $corners {
  puts "TIMING $level cts $view_corner setup WNS [format %.1f [sta::worst_slack -max -corner $view_corner]] ps, hold WNS [format %.1f [sta::worst_slack -min -corner $view_corner]] ps"
}
report_clock_skew > $out/cts_skew.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $out/cts_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $out/cts_paths.rpt
write_db $out/cts.odb
stage_time cts $stage_start
