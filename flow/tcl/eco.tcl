source flow/tcl/setup.tcl
source flow/tcl/repair.tcl
set ::clock_tree_built 1
load_design $out/route.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ROUTED TIMING
proc extracted_slacks { label } {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::out/eco_$label.spef
  foreach view_corner $::corners {
    read_spef -corner $view_corner $::out/eco_$label.spef
  }
  set misses 0
  foreach view_corner $::corners {
    set setup [sta::worst_slack -max -corner $view_corner]
    set hold [sta::worst_slack -min -corner $view_corner]
    puts [format "TIMING %s eco %s %s setup WNS %.1f ps, hold WNS %.1f ps" $::level $label $view_corner $setup $hold]
    if { $setup < 0 || $hold < 0 } { incr misses }
  }
  return $misses
}

# The scan enable is held in func mode, so shift hold is judged with it free.
unset_case_analysis [get_ports scan_enable]
set misses [extracted_slacks before]
set_case_analysis 0 [get_ports scan_enable]

# Extraction drops the router's patches from the database in memory, so a
# database that the ECO leaves alone is the routed one, copied.
if { $misses == 0 } {
  puts "ECO $level: routed timing met at every corner, no change"
  file copy -force $out/route.odb $out/eco.odb
  stage_time eco $stage_start
  exit
}
# ECO_REPAIR=0 keeps the routed database as it is, misses and all: on the
# quadrant the router stopped at the end of the ECO's routing with a
# segmentation fault ("checkConnectivity break, net scan_in[3]").
if { [info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) == 0 } {
  puts "ECO $level: routed timing misses at $misses corners; repair skipped (ECO_REPAIR=0)"
  file copy -force $out/route.odb $out/eco.odb
  stage_time eco $stage_start
  exit
}

# REPAIR ON THE ROUTED DATABASE
# Fill comes out so that repair finds room, and goes back before the router
# runs, so that it sees the decaps' metal.
set fill_masters {}
# Each Vt needs its own fill, since the implant layers must not break.
foreach vt {L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
# A net is rerouted when its pins changed, or when one of its cells moved or
# was resized: the router keeps the old wires of every other net.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } { continue }
    set pins {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

remove_fillers
set before [net_signatures]
global_route -start_incremental
repair_timing -setup -setup_margin 2 -repair_tns 100 -sequence "sizeup,swap,buffer,vt_swap"
repair_hold 4
detailed_placement
set touched 0
dict for {name pins} [net_signatures] {
  if { [dict exists $before $name] && [dict get $before $name] == $pins } { continue }
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "ECO $level: $touched nets rerouted"
filler_placement $fill_masters
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
set end_iter [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
detailed_route -output_drc $out/eco_drc.rpt \
  -or_seed 1 -verbose 1 -droute_end_iter $end_iter
write_db $out/eco.odb

unset_case_analysis [get_ports scan_enable]
extracted_slacks after
report_cell_counts eco
stage_time eco $stage_start
