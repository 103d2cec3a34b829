set level $::env(LEVEL)
set out $::env(FLOW_OUT)/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set blocks {ccu_quadrant ccu_central}

# MACROS PER LEVEL
set macro_masters [dict create \
  ccu_quadrant {fakeram7_64x256 fakeram_32x46} \
  ccu_central {fakeram_256x128 fakeram7_64x28} \
  ccu_top {}]

# PHYSICAL VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master [dict get $macro_masters $level] {
  read_lef $platform/lef/$master.lef
}
if { $level == "ccu_top" } {
  foreach block $blocks {
    read_lef $::env(FLOW_OUT)/$block/$block.lef
  }
}

# TIMING VIEWS
# Stages that repair hold load the slow and the fast corner together. A
# partition's views are still written one corner a session.
source $platform/liberty_suppressions.tcl
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if { [llength $corners] > 1 } {
  define_corners {*}$corners
}
foreach view_corner $corners {
  set corner_arg [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  set corner_tag [dict get {ss SS ff FF tt TT} $view_corner]
  # Standard cells come first, so the SDC is read in their units (ps, fF).
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner_tag}_nldm_2*.lib*]] {
      read_liberty {*}$corner_arg $lib
    }
  }
  foreach master [dict get $macro_masters $level] {
    read_liberty {*}$corner_arg $platform/lib/NLDM/$master.lib
  }
  if { $level == "ccu_top" } {
    foreach block $blocks {
      read_liberty {*}$corner_arg $::env(FLOW_OUT)/$block/${block}_$view_corner.lib
    }
  }
}

# DESIGN
# A stage starts from the netlist or from the previous stage's database.
proc load_design { input } {
  if { [file extension $input] == ".v" } {
    read_verilog $input
    link_design $::level
  } else {
    read_db $input
  }
  read_sdc [sdc_file func]
  source $::platform/setRC.tcl
  # The platform gives M8 and M9 no resistance, so the extraction rules'
  # values are set for the top's grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
  # Partitions route on M2 to M6 and the top on M2 to M7, whose M8 and M9
  # carry power only. The netlist has no tracks yet.
  if { [file extension $input] == ".odb" } {
    if { $::level == "ccu_top" } {
      set_routing_layers -signal M2-M7 -clock M4-M7
    } else {
      set_routing_layers -signal M2-M6 -clock M4-M6
    }
  }
  # The x1p and xp cells crowd the pins, and DFFHQx4 has no scan twin.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
}

# HELPERS
proc sdc_file { mode } {
  return $::env(SDC_DIR)/$::level\_$mode.sdc
}

proc inst_area { inst } {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

proc report_cell_counts { label } {
  set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 macros 0 taps 0 spares 0]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [[$inst getMaster] isBlock] } {
      dict incr counts macros
      set macro_area [expr {$macro_area + [inst_area $inst]}]
      continue
    }
    if { [string match TAPCELL* $master] } {
      dict incr counts taps
      continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + [inst_area $inst]}]
    if { [string match DFFHQN* $master] } { dict incr counts flops }
    if { [string match SDFH* $master] } { dict incr counts scan_flops }
    if { [string match ICG* $master] } { dict incr counts clock_gates }
    if { [string match spare_* [$inst getName]] } { dict incr counts spares }
  }
  puts [format "CELLS %s %s: %d standard cells (%.1f um2), %d flops, %d scan flops, %d clock gates, %d spare-kit cells, %d taps, %d macros (%.1f um2)" \
    $::level $label [dict get $counts cells] $cell_area [dict get $counts flops] [dict get $counts scan_flops] \
    [dict get $counts clock_gates] [dict get $counts spares] [dict get $counts taps] [dict get $counts macros] $macro_area]
  return [list $cell_area $macro_area]
}

# Tie cells and buffers left driving nothing once scan has rewired their
# loads, removed until none is left.
proc remove_idle_cells {} {
  set block [ord::get_db_block]
  set removed 1
  while { $removed } {
    set removed 0
    foreach inst [$block getInsts] {
      if { ![regexp {^(TIE|BUF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
        continue
      }
      set net NULL
      foreach term [$inst getITerms] {
        if { [$term isOutputSignal] } { set net [$term getNet] }
      }
      if { $net == "NULL" } {
        odb::dbInst_destroy $inst
        incr removed
      } elseif { [llength [$net getITerms]] + [llength [$net getBTerms]] == 1 } {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
}

proc stage_time { name start } {
  puts [format "STAGE %s %s %.1f s" $::level $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

set stage_start [clock milliseconds]
