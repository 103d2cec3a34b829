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
set dbu [$block getDbUnitsPerMicron]
foreach view_corner $corners {
  read_spef -corner $view_corner $spef
}
read_sdc [sdc_file func]
set_propagated_clock [all_clocks]
hold_compare_margin

# SCAN ENABLE
# The functional constraints hold scan_enable at 0 and give it no input
# delay, so a free scan_enable alone leaves its paths untimed. It takes
# shift mode's minimum delay here, zero at the register nearest the mean
# arrival, and every hold judged below includes its paths to the SE pins
# and clock-gate test pins. No maximum is set: shift mode's 2 ns budget
# would read as a setup miss against the functional clock.
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_enable]

proc hold_worst {} {
  unset_case_analysis [get_ports scan_enable]
  set worst [expr {min([sta::worst_slack -min -corner ss], [sta::worst_slack -min -corner ff])}]
  set_case_analysis 0 [get_ports scan_enable]
  return $worst
}

# NEW CELLS ON THE ROUTED DATABASE
# A new cell goes into a run of fill cells near its loads, with the run's
# Vt, two sites in from either end, and the rest of the run takes fill
# again. A cell placed against a neighbour can take the only access point
# of the neighbour's pin, and the router then stops with DRT-1231, so the
# neighbours keep fill beside them. The new cell's nets are routed, with
# every other net where the level reroutes whole, and the database is
# extracted again in a session of its own.

# The run of adjoining fill cells at least width wide, in the rows within
# 3 um of (x, y), whose left edge is nearest to (x, y): {x_min x_max vt
# cells row}.
proc fill_run_near { x y width } {
  set reach [expr {20 * $::dbu}]
  set rows [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { $x < [$box xMin] || $x > [$box xMax] || abs([$box yMin] + [$box dy] / 2.0 - $y) > 3 * $::dbu } { continue }
    dict set rows [$box yMin] $row
  }
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if { ![dict exists $rows [$box yMin]] || [$box xMax] < $x - $reach || [$box xMin] > $x + $reach } { continue }
    lappend cells [list [$box yMin] [$box xMin] [$box xMax] $inst]
  }
  set best {}
  set run {}
  foreach cell [lsort -integer -index 0 [lsort -integer -index 1 $cells]] {
    lassign $cell y_min x_min x_max inst
    set master [[$inst getMaster] getName]
    if { ![regexp {^(FILLER|DECAP)\w*_ASAP7_75t_(S?L)$} $master -> kind vt] } {
      set run {}
      continue
    }
    if { $run != {} && ($y_min != [lindex $run 4] || $x_min != [lindex $run 1] || $vt != [lindex $run 2]) } { set run {} }
    if { $run == {} } {
      set run [list $x_min $x_max $vt [list $inst] $y_min]
    } else {
      lset run 1 $x_max
      lset run 3 [concat [lindex $run 3] [list $inst]]
    }
    if { [lindex $run 1] - [lindex $run 0] >= $width } {
      set row [dict get $rows $y_min]
      set distance [expr {abs([lindex $run 0] - $x) + abs($y_min + [[$row getBBox] dy] / 2.0 - $y)}]
      if { $best == {} || $distance < [lindex $best 0] } {
        set best [list $distance {*}[lrange $run 0 3] $row]
      }
    }
  }
  if { $best == {} } { return {} }
  return [lrange $best 1 end]
}

# Puts a cell of the kind (BUFx12f, HB1xp67, ...) in front of the loads of
# net, in the run of fill cells nearest to (x, y) with room for it and the
# gaps. Returns {cell x_max vt row}, from which refill completes the run.
proc place_in_fill { net terms x y kind room name } {
  set block [ord::get_db_block]
  set gap [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
  set run [fill_run_near $x $y [expr {$room + 2 * $gap}]]
  if { $run == {} } { error "no run of fill cells near [$net getName]'s loads for $name" }
  lassign $run x_min x_max vt fills row
  set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_$vt]
  if { $master == "NULL" } { error "the library has no ${kind}_ASAP7_75t_$vt" }
  set row_y [[$row getBBox] yMin]
  foreach fill $fills { odb::dbInst_destroy $fill }
  fill_span $x_min [expr {$x_min + $gap}] $vt $row FILLER_${name}_left
  set cell_x [expr {$x_min + $gap}]
  set pins [lmap term $terms {get_pins [[$term getInst] getName]/[[$term getMTerm] getName]}]
  insert_buffer -buffer_cell [$master getName] -net [$net getName] -load_pins $pins \
    -location [list [expr {$cell_x / double($::dbu)}] [expr {$row_y / double($::dbu)}]] \
    -buffer_name $name -net_name ${name}_net
  set cell [[[[lindex $terms 0] getNet] getFirstOutput] getInst]
  $cell setOrient [$row getOrient]
  $cell setLocation $cell_x $row_y
  $cell setPlacementStatus PLACED
  if { [$net getWire] != "NULL" } { odb::dbWire_destroy [$net getWire] }
  return [list $cell $x_max $vt $row]
}

proc fill_span { x_from x_to vt row prefix } {
  set block [ord::get_db_block]
  set row_y [[$row getBBox] yMin]
  set fill_x $x_from
  set fill_count 0
  while { $fill_x < $x_to } {
    set fill_master [[ord::get_db] findMaster FILLER_ASAP7_75t_$vt]
    if { $fill_x + [$fill_master getWidth] > $x_to } {
      set fill_master [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_$vt]
    }
    set fill [odb::dbInst_create $block $fill_master ${prefix}_[incr fill_count]]
    $fill setOrient [$row getOrient]
    $fill setLocation $fill_x $row_y
    $fill setPlacementStatus PLACED
    incr fill_x [$fill_master getWidth]
  }
}

proc refill { cell x_max vt row } {
  fill_span [[$cell getBBox] xMax] $x_max $vt $row FILLER_[$cell getName]
}

# Routes what place_in_fill left unrouted, writes the database and reads
# its new extraction.
proc route_new_cells { label } {
  # ECO_REROUTE=all routes the whole level again on its guides, as the
  # routed ECO does. An incremental route of the central partition stops
  # with DRT-1231: a scan flop's SE pin far from the new cells has no access
  # point beside the wires routed after it.
  if { [info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) == "all" } {
    set destroyed 0
    foreach net [[ord::get_db_block] getNets] {
      if { ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "CLOSE $::level: every wire taken out, $destroyed nets routed again on their guides"
  }
  global_connect
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::out/close_${label}_congestion.rpt
  file delete -force $::out/close_${label}_drc.rpt
  detailed_route -output_drc $::out/close_${label}_drc.rpt -or_seed 1 -verbose 1 -droute_end_iter 64
  set violations 0
  if { [file exists $::out/close_${label}_drc.rpt] } {
    set drc [open $::out/close_${label}_drc.rpt]
    set violations [llength [regexp -all -inline {violation type} [read $drc]]]
    close $drc
  }
  puts "ROUTE $::level: $violations router violations after the [string map {_ " "} $label]"
  write_db $::out/close.odb
  set spef $::out/close_${label}.spef
  set ::env(EXTRACT_DB) $::out/close.odb
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -exit -no_init -threads [ord::thread_count] -log $::out/close_${label}_extract.log flow/tcl/extract.tcl
  if { ![file exists $spef] } {
    error "extraction of $::out/close.odb wrote no $spef"
  }
  foreach view_corner $::corners {
    read_spef -corner $view_corner $spef
  }
}

# HOLD DELAY CELLS
# A register or clock-gate input under the hold target at either corner,
# with 100 ps of setup slack or more, gets a delay cell of its own. The smallest
# HB cell that brings the input 2 ps over the target before routing is
# kept, since the new wires add a little delay. The HB cells are on the
# don't-use list for the other stages' repairs and are freed here.
set hold_target 4.0
set hold_kinds {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set hold_cells 0
unset_case_analysis [get_ports scan_enable]
set hold_ends [dict create]
foreach view_corner {ss ff} {
  foreach end [find_timing_paths -path_delay min -corner $view_corner -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_target] {
    set pin [get_property $end endpoint]
    dict set hold_ends [get_full_name $pin] $pin
  }
}
set hold_plans {}
dict for {name pin} $hold_ends {
  set term [sta::sta_to_db_pin $pin]
  set setup [get_property $pin slack_max]
  if { $term == "NULL" || $term == "" || ![regexp {^(SDF|DFF|ICG)} [[[$term getInst] getMaster] getName]] } {
    puts [format "CLOSE %s: hold at %s %.1f ps, left as it is: not a register input" $level $name [get_property $pin slack_min]]
  } elseif { $setup < 100.0 } {
    puts [format "CLOSE %s: hold at %s %.1f ps, left as it is: setup slack %.1f ps" $level $name [get_property $pin slack_min] $setup]
  } else {
    lappend hold_plans [list $term $pin]
  }
}
if { $hold_plans != {} } {
  set hold_before [expr {min([sta::worst_slack -min -corner ss], [sta::worst_slack -min -corner ff])}]
  unset_dont_use [get_lib_cells [lmap kind $hold_kinds {string cat */ $kind _ASAP7_75t_*}]]
  set room [[[ord::get_db] findMaster [lindex $hold_kinds end]_ASAP7_75t_L] getWidth]
  global_route -start_incremental
  foreach plan $hold_plans {
    lassign $plan term pin
    set slack [get_property $pin slack_min]
    lassign [$term getAvgXY] ok x y
    incr hold_cells
    lassign [place_in_fill [$term getNet] [list $term] $x $y [lindex $hold_kinds 0] $room close_hold_$hold_cells] cell x_max vt row
    foreach next [lrange $hold_kinds 1 end] {
      if { [get_property $pin slack_min] >= $hold_target + 2.0 } { break }
      $cell swapMaster [[ord::get_db] findMaster ${next}_ASAP7_75t_$vt]
    }
    refill $cell $x_max $vt $row
    puts [format "CLOSE %s: hold at %s %.1f ps, %s (%s) put in front of it at (%.3f, %.3f), %.1f ps before routing" \
      $level [get_full_name $pin] $slack [$cell getName] [[$cell getMaster] getName] \
      {*}[lmap coordinate [$cell getOrigin] {expr {$coordinate / double($dbu)}}] [get_property $pin slack_min]]
  }
  set_dont_use [get_lib_cells [lmap kind $hold_kinds {string cat */ $kind _ASAP7_75t_*}]]
  set_case_analysis 0 [get_ports scan_enable]
  route_new_cells hold_cells
  puts [format "CLOSE %s: %d hold delay cells, setup WNS %.1f ps at SS, hold WNS %.1f ps, was %.1f ps" \
    $level $hold_cells [sta::worst_slack -max -corner ss] [hold_worst] $hold_before]
} else {
  set_case_analysis 0 [get_ports scan_enable]
}

# CLOSING SWAPS
# A whole reroute moves setup by a few ps either way: the central partition
# read +1.7 ps at SS after the routed ECO of R15 and -1.3 ps after the same
# repair in R16. Every LVT cell on the data path to an endpoint under 2 ps at
# SS takes its SLVT twin, which has the same outline and pins, so every wire
# stands. Clock cells are left alone, because clock swaps after a reroute
# broke setup in R15. A round that takes hold under the target, or lower
# than it was, is taken back.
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

# SLEW BUFFERS
# Where a long wire's resistance sets the slew, no driver cures it: a repair
# buffer that the routed ECO moves into a spare kit's reach can lengthen its
# net that way (R20: two loads at 0.3275 and 0.3258 ns against 0.32 ns at
# FF, the SLVT round above taken back). A net still over the limit here is
# split: its loads over 80% of the limit move to a new buffer, placed in
# the run of fill cells nearest to the one of them with the least slew,
# which is where the route reaches them first.
set slew_fraction 0.8
set slew_buffered 0
unset_case_analysis [get_ports scan_enable]
set slew_misses [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports scan_enable]
if { $slew_misses > 0 } {
  set report $out/close_slew_buffers.rpt
  unset_case_analysis [get_ports scan_enable]
  report_check_types -max_slew -violators > $report
  set file [open $report]
  set slew_nets [dict create]
  foreach line [split [read $file] \n] {
    if { ![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin] } { continue }
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if { $inst == "NULL" } { error "closing slew report names $name, which the database lacks" }
    set net [[$inst findITerm $pin] getNet]
    if { $net == "NULL" || [$net getFirstOutput] == "NULL" } { error "closing slew report names $name/$pin, whose net has no driver" }
    dict set slew_nets [$net getName] $net
  }
  close $file
  if { [dict size $slew_nets] == 0 } { error "$slew_misses slew misses, but $report names no pin" }
  # The loads of each net over the fraction of the limit, the least slew first.
  set plans {}
  dict for {name net} $slew_nets {
    set loads {}
    foreach term [$net getITerms] {
      if { ![$term isInputSignal] } { continue }
      set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if { $slew > $slew_fraction * 320.0 } { lappend loads [list $slew $term $pin] }
    }
    set loads [lsort -real -index 0 $loads]
    lassign [[lindex $loads 0 1] getAvgXY] ok x y
    lappend plans [list $net $loads $x $y]
  }
  set_case_analysis 0 [get_ports scan_enable]
  global_route -start_incremental
  set room [[[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] getWidth]
  foreach plan $plans {
    lassign $plan net loads x y
    incr slew_buffered
    set terms [lmap load $loads {lindex $load 1}]
    lassign [place_in_fill $net $terms $x $y BUFx12f $room close_slew_$slew_buffered] buffer x_max vt row
    refill $buffer $x_max $vt $row
    puts [format "CLOSE %s: net %s over the slew limit, %d of its loads (%.1f to %.1f ps) moved to %s (%s) at (%.3f, %.3f)" \
      $level [$net getName] [llength $loads] [lindex $loads 0 0] [lindex $loads end 0] [$buffer getName] [[$buffer getMaster] getName] \
      {*}[lmap coordinate [$buffer getOrigin] {expr {$coordinate / double($dbu)}}]]
  }
  route_new_cells slew_buffers
  unset_case_analysis [get_ports scan_enable]
  set slew_left [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports scan_enable]
  puts [format "CLOSE %s: %d slew buffers, %d slew misses left of %d, setup WNS %.1f ps at SS, hold WNS %.1f ps" \
    $level $slew_buffered $slew_left $slew_misses [sta::worst_slack -max -corner ss] [hold_worst]]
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
if { $swapped == 0 && $slew_buffered == 0 && $hold_cells == 0 } {
  puts "CLOSE $level: no change"
  # The copy keeps the source's time, which make would read as older than
  # the stage's input list, and the stage would run again on every call.
  file copy -force $out/eco.odb $out/close.odb
  file mtime $out/close.odb [clock seconds]
} else {
  puts "CLOSE $level: $swapped cells swapped between LVT and SLVT, $hold_cells hold delay cells, $slew_buffered slew buffers"
  write_db $out/close.odb
}
report_cell_counts close
stage_time close $stage_start
