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
