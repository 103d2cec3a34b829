# Scan flops are ordered along a serpentine over bands 10 um high, then cut
# into equal chains, from scan_in[k] to scan_out[k]. SDFH has only QN, so each
# flop shifts the inverse of its predecessor: a chain of n flops inverts a
# bit at every stage, and the shift test expects that.
set chain_first [dict get {ccu_quadrant 0 ccu_central 0 ccu_top 40} $level]
set chain_count [dict get {ccu_quadrant 8 ccu_central 8 ccu_top 4} $level]
set band_height [expr {10.0 * $dbu}]

set db [ord::get_db]
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend flops [list $band $along $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]

for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set port [expr {$chain_first + $chain}]
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  # The chain starts behind the port's buffer where there is one.
  set in_term [$block findBTerm "scan_in\[$port\]"]
  set previous [$in_term getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$port\]"]
    $in_term connect $previous
  }
  set port_loads [$previous getITerms]
  if { [llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]] } {
    set previous [[[lindex $port_loads 0] getInst] findITerm Y] getNet]
  }
  foreach entry [lrange $flops $first $last] {
    set inst [lindex $entry 2]
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The port's buffer takes the chain's last flop in place of the RTL's tie.
  set out_term [$block findBTerm "scan_out\[$port\]"]
  set out_net [$out_term getNet]
  set driver NULL
  foreach term [$out_net getITerms] {
    if { [$term isOutputSignal] } { set driver [$term getInst] }
  }
  if { $driver != "NULL" && [string match BUF* [[$driver getMaster] getName]] } {
    set buffer_input [$driver findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    if { $driver != "NULL" } {
      foreach term [$driver getITerms] {
        if { [$term isOutputSignal] } { $term disconnect }
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$port]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set pin_box [lindex [[lindex [$out_term getBPins] 0] getBoxes] 0]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
  }
  puts "SCAN $level chain $port: [expr {$last - $first + 1}] flops, scan_in\[$port\] to scan_out\[$port\]"
}

remove_idle_cells

# SCAN ENABLE TREE
# scan_enable is constant in both modes, so repair_design leaves its net
# alone. It is buffered here by location: loads are ordered along bands and
# cut into groups of 24, one buffer each, level by level up to one root
# buffer beside the port.
set enable_net [[$block findBTerm scan_enable] getNet]
set loads [$enable_net getITerms]
set tree_level 0
set tree_buffers 0
while { 1 } {
  set band [expr {5.0 * pow(4, $tree_level) * $dbu}]
  set order {}
  foreach term $loads {
    lassign [[$term getInst] getLocation] x y
    set row [expr {int($y / $band)}]
    lappend order [list $row [expr {$row % 2 ? -$x : $x}] $term]
  }
  set order [lsort -integer -index 0 [lsort -integer -index 1 $order]]
  set groups [expr {([llength $order] + 23) / 24}]
  set master [dict get {0 BUFx4_ASAP7_75t_L 1 BUFx6f_ASAP7_75t_L} [expr {min($tree_level, 1)}]]
  set next {}
  for { set group 0 } { $group < $groups } { incr group } {
    set members [lrange $order [expr {$group * 24}] [expr {$group * 24 + 23}]]
    set name scan_enable_tree_${tree_level}_$group
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block $name]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set term [lindex $member 2]
      lassign [[$term getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $term disconnect
      $term connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
    incr tree_buffers
  }
  set loads $next
  incr tree_level
  if { [llength $loads] == 1 } { break }
}
puts "SCAN $level: scan_enable tree of $tree_buffers buffers in $tree_level levels"
set chains_stitched 1
