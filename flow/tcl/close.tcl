source flow/tcl/setup.tcl
source flow/tcl/port_registers.tcl
source flow/tcl/compare_margin.tcl
set ::clock_tree_built 1

# EXTRACTION
# In a session of its own, as in the ECO stage, since extraction drops the
# router's patches from the database in memory.
set spef $out/close.spef
set ::env(EXTRACT_DB) $out/eco.odb
set ::env(EXTRACT_SPEF) $spef
exec openroad -exit -no_init -threads [ord::thread_count] -log $out/close_extract.log flow/tcl/extract.tcl
if { ![file exists $spef] } {
  error "extraction of $out/eco.odb wrote no $spef"
}
load_design $out/eco.odb
set block [ord::get_db_block]
foreach view_corner $corners {
  read_spef -corner $view_corner $spef
}
read_sdc [sdc_file func]
set_propagated_clock [all_clocks]
hold_compare_margin

proc hold_worst {} {
  unset_case_analysis [get_ports scan_enable]
  set worst [expr {min([sta::worst_slack -min -corner ss], [sta::worst_slack -min -corner ff])}]
  set_case_analysis 0 [get_ports scan_enable]
  return $worst
}

# CLOSING SWAPS
# A whole reroute moves setup by a few ps either way: the central partition
# read +1.7 ps at SS after the routed ECO of R15 and -1.3 ps after the same
# repair in R16. Every LVT cell on the data path to an endpoint under 2 ps at
# SS takes its SLVT twin, which has the same outline and pins, so every wire
# stands. Clock cells are left alone, because clock swaps after a reroute
# broke setup in R15. A round that takes hold under 4 ps, or lower than it
# was, is taken back.
set hold_target 4.0
set db [ord::get_db]
set setup_before [sta::worst_slack -max -corner ss]
set hold_before [hold_worst]
puts [format "CLOSE %s: setup WNS %.1f ps at SS, hold WNS %.1f ps" $level $setup_before $hold_before]
set swapped 0
for { set round 0 } { $round < 6 } { incr round } {
  set ends [find_timing_paths -path_delay max -corner ss -group_path_count 500 -endpoint_path_count 1 -slack_max 2.0]
  if { $ends == {} } { break }
  set changed {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set term [sta::sta_to_db_pin $pin]
      if { $term == "NULL" || $term == "" } { continue }
      if { [[$term getNet] getSigType] == "CLOCK" } { continue }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} $master] || ![string match *_ASAP7_75t_L $master] } { continue }
      set twin [$db findMaster [string range $master 0 end-1]SL]
      if { $twin == "NULL" } { continue }
      lappend changed [list $inst $master]
      $inst swapMaster $twin
    }
  }
  if { $changed == {} } { break }
  set hold [hold_worst]
  if { $hold < $hold_target && $hold < $hold_before } {
    foreach entry $changed {
      lassign $entry inst master
      $inst swapMaster [$db findMaster $master]
    }
    puts [format "CLOSE %s: swap round %d taken back, hold %.1f ps with its %d swaps" $level $round $hold [llength $changed]]
    break
  }
  incr swapped [llength $changed]
  puts [format "CLOSE %s: swap round %d, %d endpoints under 2 ps, %d cells to SLVT, setup WNS %.1f ps at SS, hold WNS %.1f ps" \
    $level $round [llength $ends] [llength $changed] [sta::worst_slack -max -corner ss] $hold]
}

# SLEW
# A whole reroute can push a net over the slew limit that the ECO left under
# it (R18: three pins in the central partition, worst 0.328 ns against
# 0.32 ns). The LVT driver of each such net takes its SLVT twin, and the
# round is taken back if setup or hold get worse than the limits allow.
unset_case_analysis [get_ports scan_enable]
set slew_misses [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports scan_enable]
if { $slew_misses > 0 } {
  set setup_now [sta::worst_slack -max -corner ss]
  set hold_now [hold_worst]
  set report $out/close_slew.rpt
  unset_case_analysis [get_ports scan_enable]
  report_check_types -max_slew -violators > $report
  set_case_analysis 0 [get_ports scan_enable]
  set file [open $report]
  set drivers [dict create]
  foreach line [split [read $file] \n] {
    if { ![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin] } { continue }
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if { $inst == "NULL" } { error "closing slew report names $name, which the database lacks" }
    set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
    if { $driver != "NULL" } { dict set drivers [[$driver getInst] getName] [$driver getInst] }
  }
  close $file
  set changed {}
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if { [regexp {^(DFF|ICG)} $master] || ![string match *_ASAP7_75t_L $master] } { continue }
    set twin [$db findMaster [string range $master 0 end-1]SL]
    if { $twin == "NULL" } { continue }
    lappend changed [list $inst $master]
    $inst swapMaster $twin
  }
  unset_case_analysis [get_ports scan_enable]
  set slew_left [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports scan_enable]
  set setup [sta::worst_slack -max -corner ss]
  set hold [hold_worst]
  if { $changed != {} && ($setup < min(0.0, $setup_now) || $hold < min($hold_target, $hold_now) || $slew_left >= $slew_misses) } {
    foreach entry $changed {
      lassign $entry inst master
      $inst swapMaster [$db findMaster $master]
    }
    puts [format "CLOSE %s: slew round taken back, %d slew misses with its %d swaps, setup WNS %.1f ps, hold WNS %.1f ps" \
      $level $slew_left [llength $changed] $setup $hold]
  } else {
    incr swapped [llength $changed]
    puts [format "CLOSE %s: slew round, %d pins over the limit, %d drivers of %d to SLVT, %d slew misses left, setup WNS %.1f ps, hold WNS %.1f ps" \
      $level $slew_misses [llength $changed] [dict size $drivers] $slew_left $setup $hold]
  }
}

# LATE PORT REGISTERS
# The whole reroute moves clock wires too: after R16's repair one port
# register read 51.4 ps after the mean at FF, against sign-off's 50 ps. The
# nearest LVT buffer on the clock path of a port register more than 48 ps
# after the mean at any corner, measured as the SDC's port budgets measure it (midway between the
# early and the late arrival, against the mean over all registers), takes its
# SLVT twin. The swap stays only where setup and hold stay met and the
# register comes nearer the mean.
set port_registers [lsort -unique [port_registers]]
proc port_offsets {} {
  lassign [::clock_arrival::measure clk] name pins means
  set offsets [dict create]
  foreach inst $::port_registers {
    set pin [lindex [get_pins [$inst getName]/CLK] 0]
    if { $pin == {} || ![dict exists $pins $pin] } { continue }
    set worst 0.0
    dict for {corner time} [dict get $pins $pin] {
      set offset [expr {($time - [dict get $means $corner]) * 1e12}]
      if { abs($offset) > abs($worst) } { set worst $offset }
    }
    dict set offsets $inst $worst
  }
  return $offsets
}
set late_limit 48.0
set setup_now [sta::worst_slack -max -corner ss]
set hold_now [hold_worst]
dict for {inst offset} [port_offsets] {
  if { $offset <= $late_limit } { continue }
  # The nearest LVT buffer on its clock path, from the leaf up
  set term [$inst findITerm CLK]
  set leaf {}
  while { 1 } {
    set driver [[$term getNet] getFirstOutput]
    if { $driver == "NULL" } { break }
    set buffer [$driver getInst]
    set master [[$buffer getMaster] getName]
    if { ![string match BUF* $master] } { break }
    if { [string match *_ASAP7_75t_L $master] } {
      set leaf $buffer
      break
    }
    set term [$buffer findITerm A]
  }
  if { $leaf == {} } {
    puts [format "CLOSE %s: %s is %.1f ps late, with no LVT buffer on its clock path" $level [$inst getName] $offset]
    continue
  }
  $leaf swapMaster [$db findMaster [string range $master 0 end-1]SL]
  set new_offset [dict get [port_offsets] $inst]
  set setup [sta::worst_slack -max -corner ss]
  set hold [hold_worst]
  if { $setup >= min(0.0, $setup_now) && $hold >= min($hold_target, $hold_now) && $new_offset < $offset } {
    set setup_now $setup
    set hold_now $hold
    incr swapped
    puts [format "CLOSE %s: %s %.1f ps late, its leaf %s to SLVT, now %.1f ps, setup WNS %.1f ps, hold WNS %.1f ps" \
      $level [$inst getName] $offset [$leaf getName] $new_offset $setup $hold]
  } else {
    $leaf swapMaster [$db findMaster $master]
    puts [format "CLOSE %s: %s %.1f ps late, its leaf %s kept, since SLVT gave %.1f ps, setup WNS %.1f ps, hold WNS %.1f ps" \
      $level [$inst getName] $offset [$leaf getName] $new_offset $setup $hold]
  }
}

foreach view_corner $corners {
  puts [format "TIMING %s close %s setup WNS %.1f ps, hold WNS %.1f ps" $level $view_corner \
    [sta::worst_slack -max -corner $view_corner] [sta::worst_slack -min -corner $view_corner]]
}
if { $swapped == 0 } {
  puts "CLOSE $level: no change"
  # The copy keeps the source's time, which make would read as older than
  # the stage's input list, and the stage would run again on every call.
  file copy -force $out/eco.odb $out/close.odb
  file mtime $out/close.odb [clock seconds]
} else {
  puts "CLOSE $level: $swapped cells swapped between LVT and SLVT"
  write_db $out/close.odb
}
report_cell_counts close
stage_time close $stage_start
