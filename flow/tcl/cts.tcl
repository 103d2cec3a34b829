source flow/tcl/setup.tcl
source flow/tcl/repair.tcl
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
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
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
# The top's port strips are reached only across a partition, and the tree
# builder drives their kits' flops from a buffer in a channel, over 200 um of
# wire (350 ps of slew after global routing). Loads of a tree net that lie
# more than 40 um from its driver get a buffer of their own beside them;
# repeaters that the tree builder spaced along a long wire are left alone.
if { $level == "ccu_top" } {
  set far_limit [expr {40 * $dbu}]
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
    puts "CTS $level: $name drives [llength $far] registers more than 40 um from [[$driver getInst] getName]"
  }
  detailed_placement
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

proc register_arrival {} {
  estimate_parasitics -placement
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match SDF* [[$inst getMaster] getName]] } {
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      if { abs($arrival) < 1e9 } {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
  }
  return [expr {$sum / $count}]
}

proc pin_arrival { term } {
  return [get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] arrival_max_rise]
}

set clock_buffer_count 0
proc clock_buffer { master input_net x y } {
  set block [ord::get_db_block]
  set name clkbuf_top_$::clock_buffer_count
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
  set port_net [[[ord::get_db_block] findBTerm clk] getNet]
  set buffer [clock_buffer BUFx4_ASAP7_75t_L $port_net $x $y]
  set net [[$buffer findITerm Y] getNet]
  foreach term $loads {
    $term disconnect
    $term connect $net
  }
  return [$buffer findITerm A]
}

if { $partition_clocks != {} } {
  set die [$block getDieArea]
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set port_x [expr {[$port_box xMin] / double($dbu)}]
  set port_y [expr {[$port_box yMin] / double($dbu)}]
  set central_box [[$block findInst u_central] getBBox]
  set strip_x [expr {([$central_box xMin] / double($dbu)) / 2.0}]
  set register_loads [$clock_net getITerms]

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
    set net $clock_net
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
  detailed_placement

  # The latest partition sets the registers' arrival.
  set target [register_arrival]
  foreach term $partition_clocks {
    set latest [expr {[pin_arrival $term] + [partition_insertion [[[$term getInst] getMaster] getName]]}]
    set target [expr {max($target, $latest)}]
  }
  set registers [register_arrival]
  puts [format "CTS %s: top registers at %.1f ps, latest partition registers at %.1f ps" $level $registers $target]
  set added 0
  while { [register_arrival] < $target - 10.0 && $added < 40 } {
    set register_loads [list [delay_ahead $register_loads [expr {$port_x + 1.0}] $port_y]]
    incr added
  }
  detailed_placement
  set registers [register_arrival]
  puts [format "CTS %s: %d delay buffers ahead of the register tree, registers at %.1f ps" $level $added $registers]

  foreach term $partition_clocks {
    set name [[$term getInst] getName]
    set insertion [partition_insertion [[[$term getInst] getMaster] getName]]
    set head [dict get $partition_heads $name]
    set added 0
    while { [pin_arrival $term] + $insertion < $registers - 10.0 && $added < 40 } {
      set head [delay_ahead [list $head] [expr {$port_x + 1.0}] $port_y]
      estimate_parasitics -placement
      incr added
    }
    puts [format "CTS %s: %s clock pin at %.1f ps after %d delay buffers, its registers at about %.1f ps" \
      $level $name [pin_arrival $term] $added [expr {[pin_arrival $term] + $insertion}]]
  }
  detailed_placement
}

# Port budgets now count from the tree's mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_sdc [sdc_file func]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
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
repair_hold 10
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
