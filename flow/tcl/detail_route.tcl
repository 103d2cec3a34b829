source flow/tcl/setup.tcl
set ::clock_tree_built 1
load_design $out/grt.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# FILL AND DECAP
# Every row is filled ahead of routing, so the router sees the decaps' metal.
set fill_masters {}
# Each Vt needs its own fill, since the implant layers must not break.
foreach vt {L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# GUIDES OVER PARTITIONS
# Over a partition the top has M7 alone, but the global router left a tree
# net's crossing of the central partition on M5 (218 overflows, R05), and
# the detailed router, held to that guide, kept about 250 violations after
# 17 iterations. Every guide of the top on M2 to M6 that lies over a
# partition gets copies on each layer above it up to M7, so that the router
# may climb.
if { $level == "ccu_top" } {
  set tech [ord::get_db_tech]
  set partition_boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend partition_boxes [list [expr {[$box xMin] + 1000}] [expr {[$box yMin] + 1000}] \
        [expr {[$box xMax] - 1000}] [expr {[$box yMax] - 1000}]]
    }
  }
  set lifted_nets 0
  set lifted_guides 0
  foreach net [$block getNets] {
    set over {}
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set routing_level [$layer getRoutingLevel]
      if { $routing_level < 2 || $routing_level > 6 } { continue }
      set rect [$guide getBox]
      foreach box $partition_boxes {
        lassign $box x0 y0 x1 y1
        if { [$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1 } {
          lappend over [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $routing_level]
          break
        }
      }
    }
    foreach item $over {
      lassign $item x0 y0 x1 y1 routing_level
      for { set upper [expr {$routing_level + 1}] } { $upper <= 7 } { incr upper } {
        set upper_layer [$tech findRoutingLayer $upper]
        set rect [odb::Rect]
        $rect init $x0 $y0 $x1 $y1
        odb::dbGuide_create $net $upper_layer $upper_layer $rect 0
        incr lifted_guides
      }
    }
    if { $over != {} } { incr lifted_nets }
  }
  puts "ROUTE $level: $lifted_guides guides added up to M7 on $lifted_nets nets that cross a partition"
}

# DETAILED ROUTING
# DROUTE_END_ITER bounds the search (64, the router's own default, unless
# set): a bounded run still reaches GDS, with its violations counted below.
set end_iter [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
detailed_route -output_drc $out/route_drc.rpt \
  -or_seed 1 -verbose 1 -droute_end_iter $end_iter
stage_time detailed_route $stage_start

# ASAP7's technology LEF carries no antenna rules, so check_antennas is run
# for the record only.
check_antennas -report_file $out/route_antennas.rpt
# The count is taken in Tcl: grep -c exits 1 on a clean report, which
# would end the stage before the database is written.
set violations 0
if { [file exists $out/route_drc.rpt] } {
  set report [open $out/route_drc.rpt]
  set violations [llength [regexp -all -inline {violation type} [read $report]]]
  close $report
}
puts "ROUTE $level: $violations router violations"
write_db $out/route.odb
stage_time route $stage_start
