source flow/tcl/setup.tcl
set stage $::env(STAGE)
read_db $out/$stage.odb

# The views are written from the SDC without set_driving_cell, because
# write_timing_model counts the clock port's driver into every arc. They are
# written with scan_enable free too, so that the top's shift mode times it
# into the partitions; the top's functional SDC holds it at 0 again.
set source [open [sdc_file func]]
set filtered [open $out/abstract_$corner.sdc w]
foreach line [split [read $source] \n] {
  if { ![regexp {^\s*set_driving_cell} $line] && ![regexp {^\s*set_case_analysis .*scan_enable} $line] } {
    puts $filtered $line
  }
}
close $source
close $filtered
read_sdc $out/abstract_$corner.sdc
source $platform/setRC.tcl
# Views from a stage before the tree keep ideal clocks. From global routing
# on they carry the tree's insertion delay, with the router's estimate until
# the SPEF of the final database exists.
if { $stage in {cts grt route eco final} } {
  set_propagated_clock [all_clocks]
}
if { $stage == "final" } {
  read_spef $out/final.spef
} elseif { $stage in {grt route eco} } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# TIMING VIEW
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

# PHYSICAL VIEW
# The central partition's obstructions follow its own shapes, bloated by two
# pitches: covering every occupied layer whole closed M6 along its edges
# once its router had used M6, and the top's channels beside it overflowed
# (R08: 486 overflows in the first global route, 0 in R07). At the writer's
# default of ten pitches, merged shapes beside its pins left the top's
# router one short and the deck one corner-spacing marker just inside its
# edge (R09). The quadrant keeps whole-layer obstructions, since with its
# own shapes the top's router found no access to some of its operand pins
# (DRT-0073, R08).
if { $corner == "ss" } {
  if { $level == "ccu_central" } {
    write_abstract_lef -bloat_factor 2 $out/$level.lef
  } else {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
  }
}
stage_time abstract_$corner $stage_start
