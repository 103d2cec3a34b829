# SCAN ENABLE TREE
# scan_enable is constant in both modes, so repair_design leaves its net
# alone. Its loads are ordered along 5 um bands and cut into groups of at
# most 24 within 40 um, each behind a leaf buffer. Runs of at most 16 leaves
# share a branch buffer, and a root buffer at the port drives the branches.
# With the leaves on the root's net, their inputs reached 0.42 ns of slew
# after routing (R05), against 0.32 ns. The electrical repairs that follow
# buffer the root's net with the case analysis lifted.
set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_enable] getNet]
set band [expr {5.0 * $dbu}]
set span_limit [expr {40.0 * $dbu}]

set order {}
foreach term [$enable_net getITerms] {
  lassign [[$term getInst] getLocation] x y
  set row [expr {int($y / $band)}]
  lappend order [list $row [expr {$row % 2 ? -$x : $x}] $term $x $y]
}
set order [lsort -integer -index 0 [lsort -integer -index 1 $order]]

# Leaf groups
set groups {}
set group {}
foreach entry $order {
  lassign $entry row along term x y
  if { $group != {} } {
    set spread [expr {max($x, $x_high) - min($x, $x_low) + max($y, $y_high) - min($y, $y_low)}]
  }
  if { $group == {} || [llength $group] >= 24 || $spread > $span_limit } {
    if { $group != {} } { lappend groups $group }
    set group {}
    set x_low $x
    set x_high $x
    set y_low $y
    set y_high $y
  }
  lappend group $entry
  set x_low [expr {min($x_low, $x)}]
  set x_high [expr {max($x_high, $x)}]
  set y_low [expr {min($y_low, $y)}]
  set y_high [expr {max($y_high, $y)}]
}
lappend groups $group

# Leaf buffers
# Instances and nets take different names, since Verilog has one name space
# for both.
set root_net [odb::dbNet_create $block scan_enable_root_net]
set index 0
set leaves {}
foreach members $groups {
  set name scan_enable_leaf_$index
  incr index
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_net]
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member row along term x y
    incr sum_x $x
    incr sum_y $y
    $term disconnect
    $term connect $net
  }
  [$buffer findITerm Y] connect $net
  set leaf_x [expr {$sum_x / [llength $members]}]
  set leaf_y [expr {$sum_y / [llength $members]}]
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  lappend leaves [list $buffer $leaf_x $leaf_y]
}

# Branch buffers
# Runs of leaves are also cut at 60 um of spread: in band order one branch
# took leaves on both sides of a quadrant, and its net crossed the quadrant
# (R09, 178 overflows on M3 in one column).
set branch_span_limit [expr {60.0 * $dbu}]
set runs {}
set run {}
foreach leaf $leaves {
  lassign $leaf buffer x y
  if { $run != {} } {
    set spread [expr {max($x, $x_high) - min($x, $x_low) + max($y, $y_high) - min($y, $y_low)}]
  }
  if { $run == {} || [llength $run] >= 16 || $spread > $branch_span_limit } {
    if { $run != {} } { lappend runs $run }
    set run {}
    set x_low $x
    set x_high $x
    set y_low $y
    set y_high $y
  }
  lappend run $leaf
  set x_low [expr {min($x_low, $x)}]
  set x_high [expr {max($x_high, $x)}]
  set y_low [expr {min($y_low, $y)}]
  set y_high [expr {max($y_high, $y)}]
}
lappend runs $run

set branch_count 0
foreach members $runs {
  set name scan_enable_branch_$branch_count
  incr branch_count
  set buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_net]
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member leaf x y
    incr sum_x $x
    incr sum_y $y
    [$leaf findITerm A] connect $net
  }
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $root_net
  $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $buffer setPlacementStatus PLACED
}

# Root buffer at the port
set root [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] scan_enable_root]
[$root findITerm A] connect $enable_net
[$root findITerm Y] connect $root_net
set pin_box [lindex [[lindex [[$block findBTerm scan_enable] getBPins] 0] getBoxes] 0]
$root setLocation [$pin_box xMin] [$pin_box yMin]
$root setPlacementStatus PLACED
puts "SCAN $level: scan_enable tree of $index leaf buffers, $branch_count branch buffers and a root"
