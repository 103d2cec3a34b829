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
