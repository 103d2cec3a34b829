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
  } else {
    # A scan_in that the RTL leaves unread got no port buffer in the
    # floorplan stage, so it gets one here, at its pin.
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_in_buffer_$port]
    set buffered [odb::dbNet_create $block scan_in_buffered_$port]
    foreach term $port_loads {
      $term disconnect
      $term connect $buffered
    }
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $buffered
    set pin_box [lindex [[lindex [$in_term getBPins] 0] getBoxes] 0]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    set previous $buffered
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

