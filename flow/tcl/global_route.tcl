source flow/tcl/setup.tcl
source flow/tcl/repair.tcl
source flow/tcl/compare_margin.tcl
source flow/tcl/spare_chain.tcl
set ::clock_tree_built 1
load_design $out/cts.odb
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
chain_spare_outputs
# Congestion reports of an earlier run would be counted below.
foreach report {grt_congestion grt_congestion_repair grt_congestion_timing} {
  file delete -force $out/$report.rpt
}

# ROUTING RESOURCES
# M2 and M3 lose most to the cells' pins and the rails' vias. With 0.45,
# 0.30 and 0.20 the central partition kept 153 overflows after ten rounds,
# around its first tag macro; with these, 15.
set top_layer [expr {$level == "ccu_top" ? "M7" : "M6"}]
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-$top_layer 0.10

# The tree builder gives its root nets a double-spacing rule. Over a
# partition the top has M7 alone, where every third track is held back, and
# no double-spaced wire fits between the held tracks: a trunk across the
# central partition then took M5, where it has no capacity (218 overflows on
# one net in R05). The top's clock nets route with the default rule.
if { $level == "ccu_top" } {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getNonDefaultRule] != "NULL" } {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "ROUTE $level: non-default rule taken off $cleared nets"
}

# A few overflows are left to the detailed router; the count is reported
# below and judged before detailed routing starts.
pin_access

# The global router counts a block instance as blocked on every layer, M7
# included, so a clock net of the top that crossed the central partition
# overflowed on M5 and its estimate missed the routed clock (R05). The
# central partition's master is typed as a core cell for the first route
# alone: its M1 to M6 obstructions still hold, and M7 over it becomes free.
# As a core cell its M6 supply pins no longer block, so M2 to M6 are closed
# inside it, 1 um in from its edges, where its signal pins sit and its
# supply pins start. The quadrants stay blocks: typed as core cells, the
# mirrored ones put each south-edge pin in a tile wholly inside the
# partition, and port nets were routed into them (R06: 12 shorts).
set partition_masters {}
if { $level == "ccu_top" } {
  set master [[ord::get_db] findMaster ccu_central]
  $master setType CORE
  lappend partition_masters $master
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getMaster] != $master } { continue }
    set box [$inst getBBox]
    set region [list [expr {[$box xMin] / $dbu + 1.0}] [expr {[$box yMin] / $dbu + 1.0}] \
      [expr {[$box xMax] / $dbu - 1.0}] [expr {[$box yMax] / $dbu - 1.0}]]
    foreach layer {M2 M3 M4 M5 M6} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
  }
}
global_route -congestion_report_file $out/grt_congestion.rpt -congestion_iterations 30 -allow_congestion -verbose
foreach master $partition_masters {
  $master setType BLOCK
}
stage_time global_route $stage_start

# REPAIR ON ROUTED PARASITICS
# The port budgets count from the register nearest the tree's mean arrival,
# which the SDC picks when it is read; it is read again on the router's
# estimate, since sign-off picks it on the extracted layout.
estimate_parasitics -global_routing
read_sdc [sdc_file func]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
hold_compare_margin
# The held scan_enable net is repaired too: left to the placement estimate,
# its branches broke the slew limit after routing (R05).
unset_case_analysis [get_ports scan_enable]
# Routed wires outgrow this estimate: nets that cross a quadrant on M7 have
# no repeater over it and came out at 0.45 and 0.56 ns of slew (R07), and
# ten central partition nets at up to 0.344 ns with SLVT drivers (R08),
# against the 0.32 ns limit. Every level repairs with margin.
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_enable]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/grt_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
# The tree stage put in most of the delay cells on the placement estimate
# with the same margins, so this repair adds few cells and few reroutes.
hold_uncertainty repair
repair_hold [expr {$level == "ccu_top" ? 20 : 22}]
hold_uncertainty sign-off
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/grt_congestion_timing.rpt
global_connect
check_placement -verbose
stage_time repair_timing $stage_start

# REPORTS
estimate_parasitics -global_routing
report_cell_counts grt
# The incremental routes report only the congestion that they add, so the
# first route's report counts too (R05 printed 0 here over 220 overflows).
set overflow 0
foreach report {grt_congestion grt_congestion_repair grt_congestion_timing} {
  if { [file exists $out/$report.rpt] } {
    set file [open $out/$report.rpt]
    set count [llength [regexp -all -inline {violation type} [read $file]]]
    close $file
    puts "ROUTE $level: $count congested tiles in $report.rpt"
    incr overflow $count
  }
}
puts "ROUTE $level: $overflow congested tiles after repair, over the three reports"
foreach view_corner $corners {
  puts [format "TIMING %s grt %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $level $view_corner \
    [sta::worst_slack -max -corner $view_corner] [sta::total_negative_slack -max -corner $view_corner] \
    [sta::worst_slack -min -corner $view_corner]]
}
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $out/grt_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $out/grt_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/grt_drv.rpt
write_guides $out/route.guide
write_db $out/grt.odb
stage_time grt $stage_start
