set root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(TIMING_LEVEL)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set work [file normalize $::env(TIMING_WORK)]
set clocks [expr {[info exists ::env(TIMING_CLOCKS)] ? $::env(TIMING_CLOCKS) : "propagated"}]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set blocks {ccu_quadrant ccu_central}
set outs [dict create \
  ccu_quadrant $::env(QUADRANT_OUT) \
  ccu_central $::env(CENTRAL_OUT) \
  ccu_top $::env(TOP_OUT)]
set macro_masters {fakeram7_64x256 fakeram_32x46 fakeram_256x128 fakeram7_64x28}
file mkdir $work

proc stop { message } {
  puts "ERROR $message"
  exit 1
}

proc elapsed {} {
  return [format "%.0f s" [expr {([clock milliseconds] - $::session_start) / 1000.0}]]
}
set session_start [clock milliseconds]

proc read_parasitics { file args } {
  set channel [open $file]
  set divider [lindex [regexp -inline {\*DIVIDER\s+(\S)} [read $channel 4096]] 1]
  close $channel
  if { $divider eq "" } {
    stop "$file has no *DIVIDER line"
  }
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

# INPUTS
if { $level eq "flat" } {
  set levels {ccu_quadrant ccu_central ccu_top}
  set top ccu_top
} else {
  set levels [list $level]
  set top $level
}
foreach name $levels {
  foreach file [list [dict get $outs $name]/layout/final.v [dict get $outs $name]/parasitics/$corner.spef] {
    if { ![file readable $file] } {
      stop "$file is missing"
    }
  }
}
set sdc_file $root/constraints/${top}_$mode.sdc
set limits_file $root/signoff/$top.limits.toml
foreach file [list $sdc_file $limits_file] {
  if { ![file readable $file] } {
    stop "$file is missing"
  }
}

# LIBERTY
# A clock gate held open by scan_enable passes no rising edge in OpenSTA,
# because the when condition of its falling arc disables the default arc.
# A run-time copy of the sequential views drops that condition.
if { [info exists ::env(TIMING_THREADS)] } {
  sta::set_thread_count $::env(TIMING_THREADS)
}
suppress_msg 1212
file mkdir $work/liberty
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $nldm/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    if { [string match *_SEQ_* $lib] } {
      set channel [open $lib]
      set text [read $channel]
      close $channel
      regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
      set lib $work/liberty/[file tail $lib]
      set channel [open $lib w]
      puts -nonewline $channel $text
      close $channel
    }
    read_liberty $lib
  }
}
foreach master $macro_masters {
  read_liberty $nldm/$master.lib
}
if { $level eq "ccu_top" } {
  set views [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : "$root/build/flow"}]
  foreach block $blocks {
    set lib $views/$block/${block}_[string tolower $corner].lib
    if { ![file readable $lib] } {
      stop "$lib is missing"
    }
    read_liberty $lib
  }
}

# NETLISTS
foreach name $levels {
  read_verilog [dict get $outs $name]/layout/final.v
}
if { ![link_design $top] } {
  stop "$top does not link"
}

# A leaf without Liberty that has pins would cut paths. Physical cells
# (taps, fillers) have none.
set unlinked {}
set physical 0
foreach instance [sta::network_leaf_instances] {
  if { [get_property $instance liberty_cell] ne "NULL" } {
    continue
  }
  if { [llength [get_pins -of_objects $instance]] } {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  } else {
    incr physical
  }
}
if { [llength $unlinked] } {
  stop "[llength $unlinked] instances have no Liberty cell: [join [lrange $unlinked 0 4] {, }]"
}

set partitions [dict create]
if { $level eq "flat" } {
  foreach block $blocks {
    foreach instance [get_cells -quiet -filter "ref_name == $block" *] {
      dict set partitions [get_full_name $instance] $block
    }
  }
  set found [lmap block $blocks { llength [lsearch -all [dict values $partitions] $block] }]
  if { $found ne {4 1} } {
    stop "expected 4 ccu_quadrant and 1 ccu_central instances at the top, found [join $found { and }]"
  }
}
puts "DESIGN $level $mode $corner: [llength [sta::network_leaf_instances]] leaf cells, partitions [dict keys $partitions], $physical physical cells without pins ([elapsed])"

# PARASITICS
# A partition's file is read once for every copy. Its boundary nets are then
# read again, joined with the top's side, because each per-level file holds
# only its own side of them.
suppress_msg 1652
dict for {instance block} $partitions {
  read_parasitics [dict get $outs $block]/parasitics/$corner.spef -path $instance
}
unsuppress_msg 1652
set top_spef [dict get $outs $top]/parasitics/$corner.spef
read_parasitics $top_spef
set boundary_spef ""
if { $level eq "flat" } {
  source $root/scripts/spef_boundary.tcl
  set boundary_spef $work/boundary.spef
  set copies {}
  dict for {instance block} $partitions {
    lappend copies $instance [dict get $outs $block]/parasitics/$corner.spef
  }
  lassign [spef_boundary::write $top_spef $copies $boundary_spef] joined joints feedthroughs
  puts "BOUNDARY $mode $corner: $joined nets joined at $joints partition pins, $feedthroughs through a partition ([elapsed])"
  read_parasitics $boundary_spef
}

# CONSTRAINTS
if { $clocks eq "propagated" } {
  set ::clock_tree_built 1
}
cd $root
source $sdc_file
if { $clocks eq "propagated" } {
  foreach clock [all_clocks] {
    if { ![$clock is_virtual] } {
      set_propagated_clock $clock
    }
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The partitions' SDCs derate their typical-only fakeram views by 10%. The
# top's SDC cannot name those cells, so the flat run adds the derate here.
if { $level eq "flat" } {
  set fakeram [get_lib_cells [lmap master $macro_masters { string cat */ $master }]]
  set_timing_derate -early -cell_delay 0.90 $fakeram
  set_timing_derate -late -cell_delay 1.10 $fakeram
}

# The uncertainty is the specification's, from the level's limits. The first
# entry for the clock and mode binds.
set channel [open $limits_file]
set limits [read $channel]
close $channel
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach entry [lrange [split [string map [list {[[timing.clock]]} \x01] $limits] \x01] 1 end] {
    regsub {\n\s*\[.*} $entry {} entry
    if { ![regexp {name\s*=\s*"([^"]*)"} $entry -> pattern] || ![string match $pattern $clock_name] } {
      continue
    }
    if { [regexp {modes\s*=\s*\[([^\]]*)\]} $entry -> entry_modes] && "\"$mode\"" ni [split [string map {" " ""} $entry_modes] ,] } {
      continue
    }
    if { [regexp {uncertainty_ns\s*=\s*\[\s*([0-9.eE+-]+)\s*,\s*([0-9.eE+-]+)\s*\]} $entry -> hold setup] } {
      set_clock_uncertainty -setup [expr {$setup * 1000}] $clock
      set_clock_uncertainty -hold [expr {$hold * 1000}] $clock
      puts [format "UNCERTAINTY %s %s %s: setup %.1f ps, hold %.1f ps (%s)" $level $mode $clock_name [expr {$setup * 1000}] [expr {$hold * 1000}] [file tail $limits_file]]
      break
    }
  }
}

# The SDC's loads reach nets annotated before it only once they are read again.
read_parasitics $top_spef
if { $boundary_spef ne "" } {
  read_parasitics $boundary_spef
}

# ANNOTATION
# Counted are nets that carry timing: a driver with loads, not held constant
# by case analysis, and off the clock network when clocks are ideal.
proc load_count { pin } {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while { [$edges has_next] } {
      if { [[$edges next] role] eq "wire" } {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

set report $work/annotation.rpt
report_parasitic_annotation -report_unannotated > $report
set channel [open $report]
set lines [split [read $channel] \n]
close $channel
set annotation [dict create unannotated {} partial {} constant 0 clock 0 unloaded 0]
set section ""
foreach line $lines {
  if { [regexp {^Found \d+ (partially )?unannotated} $line -> partial] } {
    set section [expr {$partial eq "" ? "unannotated" : "partial"}]
    continue
  }
  if { ![regexp {^ (\S+)$} $line -> name] } {
    continue
  }
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    dict lappend annotation $section $name
  } elseif { [sta::pin_sim_logic_value $pin] in {0 1} } {
    dict incr annotation constant
  } elseif { $clocks eq "ideal" && [sta::is_clock $pin] } {
    dict incr annotation clock
  } elseif { [load_count $pin] == 0 } {
    dict incr annotation unloaded
  } else {
    dict lappend annotation $section $name
  }
}
set missing [concat [dict get $annotation unannotated] [dict get $annotation partial]]
puts [format "ANNOTATION %s %s %d %d (nets without and with partial parasitics; not counted: %d held constant, %d on ideal clocks, %d without loads) (%s)" \
  $mode $corner [llength [dict get $annotation unannotated]] [llength [dict get $annotation partial]] \
  [dict get $annotation constant] [dict get $annotation clock] [dict get $annotation unloaded] [elapsed]]
foreach name [lrange $missing 0 9] {
  puts "UNANNOTATED $mode $corner $name"
}
