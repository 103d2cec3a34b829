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
  set worst [tcl::mathfunc::min {*}[lmap view_corner $::corners {sta::worst_slack -min -corner $view_corner}]]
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
# gaps, fed from net or from input where given. Returns {cell x_max vt
# row}, from which refill completes the run.
proc place_in_fill { net terms x y kind room name {input {}} } {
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
  if { $input == {} } {
    set pins [lmap term $terms {get_pins [[$term getInst] getName]/[[$term getMTerm] getName]}]
    insert_buffer -buffer_cell [$master getName] -net [$net getName] -load_pins $pins \
      -location [list [expr {$cell_x / double($::dbu)}] [expr {$row_y / double($::dbu)}]] \
      -buffer_name $name -net_name ${name}_net
    set cell [[[[lindex $terms 0] getNet] getFirstOutput] getInst]
  } else {
    set cell [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType [$net getSigType]
    [$cell findITerm A] connect $input
    [$cell findITerm Y] connect $output
    foreach term $terms {
      $term disconnect
      $term connect $output
    }
    if { [$input getWire] != "NULL" } { odb::dbWire_destroy [$input getWire] }
  }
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

# JUDGEMENT
# After each of its reroutes the stage judges again every item that a new
# wire can move: setup at SS, hold at every corner with scan_enable free,
# data slew and capacitance, the registers' clock-pin slew and the port
# registers' offsets from the mean arrival. Its last judgement is the
# stage's result.
set hold_target 4.0
set db [ord::get_db]
set swapped 0
set hold_cells 0
set clock_buffers 0
set slew_buffered 0

# Clock-pin slew is judged at TT, the corner of its 60 ps limit, with 2 ps
# in hand. On the central partition's R22 database this extraction gave
# the sign-off figure to the last digit (62.937 ps).
set clock_slew_limit 58.0
array set tt_keys {-corner tt}
set tt_scenes [sta::parse_scenes_or_all tt_keys]
proc tt_slew { pin } {
  set slew 0.0
  foreach vertex [[lindex $pin 0] vertices] {
    foreach edge {rise fall} {
      set value [$vertex slew_scenes_string $edge $::tt_scenes max 0 3]
      if { ![string is double -strict $value] } { error "no slew at TT for [get_full_name $pin]: $value" }
      set slew [expr {max($slew, $value)}]
    }
  }
  return $slew
}

# The register clock pins over the limit as {slew term}, the slowest first.
proc slow_clock_pins {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] != "CLOCK" } { continue }
    foreach term [$net getITerms] {
      if { [$term getIoType] != "INPUT" } { continue }
      set inst [$term getInst]
      if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } { continue }
      set slew [tt_slew [get_pins [$inst getName]/[[$term getMTerm] getName]]]
      if { $slew > $::clock_slew_limit } { lappend found [list $slew $term] }
    }
  }
  return [lsort -real -decreasing -index 0 $found]
}

# Sign-off holds each register on a port path within 50 ps of the mean
# arrival over all registers, at every corner. Offsets are measured as the
# SDC's port budgets measure them, midway between the early and the late
# arrival. Each register's offset of largest size over the corners, in ps.
set port_registers [lsort -unique [port_registers]]
set port_limit 48.0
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

proc free_scan_enable { script } {
  unset_case_analysis [get_ports scan_enable]
  set result [uplevel 1 $script]
  set_case_analysis 0 [get_ports scan_enable]
  return $result
}

proc judge { label } {
  set setup [sta::worst_slack -max -corner ss]
  set hold [hold_worst]
  set slew [free_scan_enable { sta::max_slew_violation_count }]
  set cap [free_scan_enable { sta::max_capacitance_violation_count }]
  set clocks [llength [slow_clock_pins]]
  set ports 0
  set worst_port 0.0
  dict for {inst offset} [port_offsets] {
    if { abs($offset) > abs($worst_port) } { set worst_port $offset }
    if { abs($offset) > $::port_limit } { incr ports }
  }
  puts [format "JUDGE %s close %s: setup WNS %.1f ps at SS, hold WNS %.1f ps, %d slew and %d capacitance misses, %d register clock pins over %.0f ps at TT, %d port registers more than %.0f ps from the mean (worst %.1f ps)" \
    $::level $label $setup $hold $slew $cap $clocks $::clock_slew_limit $ports $::port_limit $worst_port]
  return [expr {($setup < 0.0) + ($hold < $::hold_target) + $slew + $cap + $clocks + $ports}]
}

# SWAPS
# An LVT cell and its SLVT twin share their outline and pins, so a swap
# keeps every wire. A swap round that breaks what it does not mend is taken
# back.
proc swap_back { changed } {
  foreach entry $changed {
    lassign $entry inst master
    $inst swapMaster [$::db findMaster $master]
  }
}

proc slvt_twin { inst } {
  set master [[$inst getMaster] getName]
  if { ![string match *_ASAP7_75t_L $master] } { return NULL }
  return [$::db findMaster [string range $master 0 end-1]SL]
}

# A whole reroute moves setup by a few ps either way: the central partition
# read +1.7 ps at SS after the routed ECO of R15 and -1.3 ps after the same
# repair in R16. Every LVT cell on the data path to an endpoint under 2 ps at
# SS takes its SLVT twin. Clock cells are left alone, because clock swaps
# after a reroute broke setup in R15. A round that takes hold under the
# target, or lower than it was, is taken back.
proc setup_swaps { label } {
  set hold_before [hold_worst]
  for { set step 0 } { $step < 6 } { incr step } {
    set ends [find_timing_paths -path_delay max -corner ss -group_path_count 500 -endpoint_path_count 1 -slack_max 2.0]
    if { $ends == {} } { return }
    set changed {}
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set term [sta::sta_to_db_pin $pin]
        if { $term == "NULL" || $term == "" } { continue }
        if { [[$term getNet] getSigType] == "CLOCK" } { continue }
        set inst [$term getInst]
        if { [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} [[$inst getMaster] getName]] } { continue }
        set twin [slvt_twin $inst]
        if { $twin == "NULL" } { continue }
        lappend changed [list $inst [[$inst getMaster] getName]]
        $inst swapMaster $twin
      }
    }
    if { $changed == {} } { return }
    set hold [hold_worst]
    if { $hold < $::hold_target && $hold < $hold_before } {
      swap_back $changed
      puts [format "CLOSE %s %s: setup swap step %d taken back, hold %.1f ps with its %d swaps" $::level $label $step $hold [llength $changed]]
      return
    }
    incr ::swapped [llength $changed]
    puts [format "CLOSE %s %s: setup swap step %d, %d endpoints under 2 ps, %d cells to SLVT, setup WNS %.1f ps at SS, hold WNS %.1f ps" \
      $::level $label $step [llength $ends] [llength $changed] [sta::worst_slack -max -corner ss] $hold]
  }
}

# The nets named in a slew report, each once.
proc slew_report_nets { report } {
  set block [ord::get_db_block]
  set file [open $report]
  set nets [dict create]
  foreach line [split [read $file] \n] {
    if { ![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin] } { continue }
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if { $inst == "NULL" } { error "slew report $report names $name, which the database lacks" }
    set net [[$inst findITerm $pin] getNet]
    if { $net == "NULL" || [$net getFirstOutput] == "NULL" } { error "slew report $report names $name/$pin, whose net has no driver" }
    dict set nets [$net getName] $net
  }
  close $file
  return $nets
}

# A reroute can push a net over the slew limit that the ECO left under it
# (R18: three pins in the central partition, worst 0.328 ns against
# 0.32 ns). The LVT driver of each such net takes its SLVT twin, and the
# round is taken back if setup or hold get worse than the limits allow or
# the misses do not fall.
proc slew_swaps { label } {
  set misses [free_scan_enable { sta::max_slew_violation_count }]
  if { $misses == 0 } { return }
  set setup_now [sta::worst_slack -max -corner ss]
  set hold_now [hold_worst]
  set report $::out/close_slew_$label.rpt
  free_scan_enable { report_check_types -max_slew -violators > $report }
  set changed {}
  dict for {name net} [slew_report_nets $report] {
    set inst [[$net getFirstOutput] getInst]
    if { [regexp {^(DFF|ICG)} [[$inst getMaster] getName]] } { continue }
    set twin [slvt_twin $inst]
    if { $twin == "NULL" } { continue }
    lappend changed [list $inst [[$inst getMaster] getName]]
    $inst swapMaster $twin
  }
  if { $changed == {} } { return }
  set left [free_scan_enable { sta::max_slew_violation_count }]
  set setup [sta::worst_slack -max -corner ss]
  set hold [hold_worst]
  if { $setup < min(0.0, $setup_now) || $hold < min($::hold_target, $hold_now) || $left >= $misses } {
    swap_back $changed
    puts [format "CLOSE %s %s: slew swaps taken back, %d slew misses with its %d swaps, setup WNS %.1f ps, hold WNS %.1f ps" \
      $::level $label $left [llength $changed] $setup $hold]
  } else {
    incr ::swapped [llength $changed]
    puts [format "CLOSE %s %s: %d slew misses, %d drivers to SLVT, %d left, setup WNS %.1f ps, hold WNS %.1f ps" \
      $::level $label $misses [llength $changed] $left $setup $hold]
  }
}

# An LVT leaf buffer that drives a register clock pin over the limit takes
# its SLVT twin, kept only where setup and hold stay met and the pins get
# faster.
proc clock_leaf_swaps { label } {
  set slow [slow_clock_pins]
  if { $slow == {} } { return }
  set setup_now [sta::worst_slack -max -corner ss]
  set hold_now [hold_worst]
  set changed {}
  foreach entry $slow {
    set driver [[[lindex $entry 1] getNet] getFirstOutput]
    if { $driver == "NULL" } { continue }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } { continue }
    set twin [slvt_twin $inst]
    if { $twin == "NULL" } { continue }
    lappend changed [list $inst [[$inst getMaster] getName]]
    $inst swapMaster $twin
  }
  if { $changed == {} } { return }
  set left [llength [slow_clock_pins]]
  set setup [sta::worst_slack -max -corner ss]
  set hold [hold_worst]
  if { $setup < min(0.0, $setup_now) || $hold < min($::hold_target, $hold_now) || $left >= [llength $slow] } {
    swap_back $changed
    puts [format "CLOSE %s %s: clock leaf swaps taken back, %d slow clock pins with its %d swaps, setup WNS %.1f ps, hold WNS %.1f ps" \
      $::level $label $left [llength $changed] $setup $hold]
  } else {
    incr ::swapped [llength $changed]
    puts [format "CLOSE %s %s: %d slow clock pins, %d leaf buffers to SLVT, %d left, setup WNS %.1f ps, hold WNS %.1f ps" \
      $::level $label [llength $slow] [llength $changed] $left $setup $hold]
  }
}

# The reroute moves clock wires too: after R16's repair one port register
# read 51.4 ps after the mean at FF. The nearest LVT buffer on the clock
# path of a port register more than 48 ps after the mean takes its SLVT
# twin. The swap stays only where setup and hold stay met and the register
# comes nearer the mean.
proc late_port_swaps { label } {
  set setup_now [sta::worst_slack -max -corner ss]
  set hold_now [hold_worst]
  dict for {inst offset} [port_offsets] {
    if { $offset <= $::port_limit } { continue }
    # The nearest LVT buffer on its clock path, from the leaf up
    set term [$inst findITerm CLK]
    set leaf {}
    while { 1 } {
      set driver [[$term getNet] getFirstOutput]
      if { $driver == "NULL" } { break }
      set buffer [$driver getInst]
      if { ![string match BUF* [[$buffer getMaster] getName]] } { break }
      if { [slvt_twin $buffer] != "NULL" } {
        set leaf $buffer
        break
      }
      set term [$buffer findITerm A]
    }
    if { $leaf == {} } {
      puts [format "CLOSE %s %s: %s is %.1f ps late, with no LVT buffer on its clock path" $::level $label [$inst getName] $offset]
      continue
    }
    set master [[$leaf getMaster] getName]
    $leaf swapMaster [slvt_twin $leaf]
    set new_offset [dict get [port_offsets] $inst]
    set setup [sta::worst_slack -max -corner ss]
    set hold [hold_worst]
    if { $setup >= min(0.0, $setup_now) && $hold >= min($::hold_target, $hold_now) && $new_offset < $offset } {
      set setup_now $setup
      set hold_now $hold
      incr ::swapped
      puts [format "CLOSE %s %s: %s %.1f ps late, its leaf %s to SLVT, now %.1f ps, setup WNS %.1f ps, hold WNS %.1f ps" \
        $::level $label [$inst getName] $offset [$leaf getName] $new_offset $setup $hold]
    } else {
      $leaf swapMaster [$::db findMaster $master]
      puts [format "CLOSE %s %s: %s %.1f ps late, its leaf %s kept, since SLVT gave %.1f ps, setup WNS %.1f ps, hold WNS %.1f ps" \
        $::level $label [$inst getName] $offset [$leaf getName] $new_offset $setup $hold]
    }
  }
}

# NEW CELL PLANS
# Each plan names the cells to put in. They go in together, and one route
# serves them all.

# A register or clock-gate input under the hold target at any corner, with
# 100 ps of setup slack or more, gets a delay cell of its own. The smallest
# HB cell that brings the input 2 ps over the target before routing is
# kept, since the new wires add a little delay. The HB cells are on the
# don't-use list for the other stages' repairs and are freed here.
set hold_kinds {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
proc hold_plans { label } {
  unset_case_analysis [get_ports scan_enable]
  set ends [dict create]
  foreach view_corner $::corners {
    foreach end [find_timing_paths -path_delay min -corner $view_corner -group_path_count 1000 -endpoint_path_count 1 -slack_max $::hold_target] {
      set pin [get_property $end endpoint]
      dict set ends [get_full_name $pin] $pin
    }
  }
  set plans {}
  dict for {name pin} $ends {
    set term [sta::sta_to_db_pin $pin]
    set setup [get_property $pin slack_max]
    if { $term == "NULL" || $term == "" || ![regexp {^(SDF|DFF|ICG)} [[[$term getInst] getMaster] getName]] } {
      puts [format "CLOSE %s %s: hold at %s %.1f ps, left as it is: not a register input" $::level $label $name [get_property $pin slack_min]]
    } elseif { $setup < 100.0 } {
      puts [format "CLOSE %s %s: hold at %s %.1f ps, left as it is: setup slack %.1f ps" $::level $label $name [get_property $pin slack_min] $setup]
    } else {
      lappend plans [list $term $pin]
    }
  }
  set_case_analysis 0 [get_ports scan_enable]
  return $plans
}

proc put_hold_cells { plans label } {
  if { $plans == {} } { return }
  unset_case_analysis [get_ports scan_enable]
  set kinds [get_lib_cells [lmap kind $::hold_kinds {string cat */ $kind _ASAP7_75t_*}]]
  unset_dont_use $kinds
  set room [[$::db findMaster [lindex $::hold_kinds end]_ASAP7_75t_L] getWidth]
  foreach plan $plans {
    lassign $plan term pin
    set slack [get_property $pin slack_min]
    lassign [$term getAvgXY] ok x y
    set name close_hold_[incr ::hold_cells]
    lassign [place_in_fill [$term getNet] [list $term] $x $y [lindex $::hold_kinds 0] $room $name] cell x_max vt row
    foreach next [lrange $::hold_kinds 1 end] {
      if { [get_property $pin slack_min] >= $::hold_target + 2.0 } { break }
      $cell swapMaster [$::db findMaster ${next}_ASAP7_75t_$vt]
    }
    refill $cell $x_max $vt $row
    puts [format "CLOSE %s %s: hold at %s %.1f ps, %s (%s) put in front of it at (%.3f, %.3f), %.1f ps before routing" \
      $::level $label [get_full_name $pin] $slack [$cell getName] [[$cell getMaster] getName] \
      {*}[lmap coordinate [$cell getOrigin] {expr {$coordinate / double($::dbu)}}] [get_property $pin slack_min]]
  }
  set_dont_use $kinds
  set_case_analysis 0 [get_ports scan_enable]
}

# A leaf with a register clock pin still over the limit after its swap:
# the sinks more than 15 um from the leaf buffer (or, where none is, the
# sinks over 90% of the limit) move to a new buffer beside them, fed from
# the leaf buffer's own input, so that they keep the same number of
# stages. The routed ECO splits leaves the same way, but its own whole
# reroute can leave a new one slow: on the central partition's R22
# database a port register sat 57 um of wire from its leaf buffer at
# 62.9 ps, after the ECO's reroute.
proc clock_plans { label } {
  set leaves [dict create]
  foreach entry [slow_clock_pins] {
    set net [[lindex $entry 1] getNet]
    dict set leaves [$net getName] $net
  }
  set plans {}
  dict for {name net} $leaves {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      puts "CLOSE $::level $label: slow clock net $name has no leaf buffer, left as it is"
      continue
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    set sinks {}
    set far {}
    foreach term [$net getITerms] {
      if { [$term getIoType] != "INPUT" } { continue }
      lappend sinks $term
      lassign [$term getAvgXY] ok x y
      if { abs($x - $driver_x) + abs($y - $driver_y) > 15 * $::dbu } { lappend far $term }
    }
    if { $far == {} } {
      foreach term $sinks {
        set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        if { [tt_slew $pin] > 0.9 * $::clock_slew_limit } { lappend far $term }
      }
    }
    if { [llength $far] == [llength $sinks] } {
      puts "CLOSE $::level $label: every sink of slow clock net $name would move, left as it is"
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach term $far {
      lassign [$term getAvgXY] ok x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend plans [list $net $far [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
  }
  return $plans
}

proc put_clock_buffers { plans label } {
  set room [[$::db findMaster BUFx8_ASAP7_75t_L] getWidth]
  foreach plan $plans {
    lassign $plan net far x y
    set leaf [[$net getFirstOutput] getInst]
    set parent [[$leaf findITerm A] getNet]
    set name close_clkbuf_[incr ::clock_buffers]
    lassign [place_in_fill $net $far $x $y BUFx8 $room $name $parent] buffer x_max vt row
    # The leaf buffer's Vt, so that both branches keep their delay.
    $buffer swapMaster [$::db findMaster BUFx8_ASAP7_75t_[lindex [split [[$leaf getMaster] getName] _] end]]
    refill $buffer $x_max $vt $row
    puts [format "CLOSE %s %s: %s (%s) at (%.3f, %.3f) takes %d sinks of %s from %s" \
      $::level $label $name [[$buffer getMaster] getName] {*}[lmap coordinate [$buffer getOrigin] {expr {$coordinate / double($::dbu)}}] \
      [llength $far] [$net getName] [$leaf getName]]
  }
}

# Where a long wire's resistance sets the slew, no driver cures it: a repair
# buffer that the routed ECO moves into a spare kit's reach can lengthen its
# net that way (R20: two loads at 0.3275 and 0.3258 ns against 0.32 ns at
# FF). A net still over the limit after the swaps is split: its loads over
# 80% of the limit move to a new buffer, placed in the run of fill cells
# nearest to the one of them with the least slew, which is where the route
# reaches them first.
proc slew_plans { label } {
  if { [free_scan_enable { sta::max_slew_violation_count }] == 0 } { return {} }
  set report $::out/close_slew_buffers_$label.rpt
  unset_case_analysis [get_ports scan_enable]
  report_check_types -max_slew -violators > $report
  set nets [slew_report_nets $report]
  if { [dict size $nets] == 0 } { error "slew misses, but $report names no pin" }
  set plans {}
  dict for {name net} $nets {
    set loads {}
    foreach term [$net getITerms] {
      if { ![$term isInputSignal] } { continue }
      set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if { $slew > 0.8 * 320.0 } { lappend loads [list $slew $term] }
    }
    set loads [lsort -real -index 0 $loads]
    lassign [[lindex $loads 0 1] getAvgXY] ok x y
    lappend plans [list $net $loads $x $y]
  }
  set_case_analysis 0 [get_ports scan_enable]
  return $plans
}

proc put_slew_buffers { plans label } {
  set room [[$::db findMaster BUFx12f_ASAP7_75t_L] getWidth]
  foreach plan $plans {
    lassign $plan net loads x y
    set terms [lmap load $loads {lindex $load 1}]
    set name close_slew_[incr ::slew_buffered]
    lassign [place_in_fill $net $terms $x $y BUFx12f $room $name] buffer x_max vt row
    refill $buffer $x_max $vt $row
    puts [format "CLOSE %s %s: net %s over the slew limit, %d of its loads (%.1f to %.1f ps) moved to %s (%s) at (%.3f, %.3f)" \
      $::level $label [$net getName] [llength $loads] [lindex $loads 0 0] [lindex $loads end 0] $name [[$buffer getMaster] getName] \
      {*}[lmap coordinate [$buffer getOrigin] {expr {$coordinate / double($::dbu)}}]]
  }
}

# ROUNDS
# A round mends what it can by swaps, judges, and puts in cells for what is
# left, which are then routed. The last round only swaps and judges.
set close_rounds 3
for { set round 0 } { 1 } { incr round } {
  set label round_$round
  setup_swaps $label
  slew_swaps $label
  clock_leaf_swaps $label
  late_port_swaps $label
  set misses [judge $label]
  if { $misses == 0 || $round == $close_rounds } { break }
  set plans_hold [hold_plans $label]
  set plans_clock [clock_plans $label]
  set plans_slew [slew_plans $label]
  if { $plans_hold == {} && $plans_clock == {} && $plans_slew == {} } { break }
  global_route -start_incremental
  put_hold_cells $plans_hold $label
  put_clock_buffers $plans_clock $label
  put_slew_buffers $plans_slew $label
  route_new_cells $label
}
if { $misses > 0 } {
  puts "CLOSE $level: $misses misses left after round $round"
}

foreach view_corner $corners {
  puts [format "TIMING %s close %s setup WNS %.1f ps, hold WNS %.1f ps" $level $view_corner \
    [sta::worst_slack -max -corner $view_corner] [sta::worst_slack -min -corner $view_corner]]
}
if { $swapped == 0 && $hold_cells == 0 && $clock_buffers == 0 && $slew_buffered == 0 } {
  puts "CLOSE $level: no change"
  # The copy keeps the source's time, which make would read as older than
  # the stage's input list, and the stage would run again on every call.
  file copy -force $out/eco.odb $out/close.odb
  file mtime $out/close.odb [clock seconds]
} else {
  puts "CLOSE $level: $swapped cells swapped between LVT and SLVT, $hold_cells hold delay cells, $clock_buffers clock buffers, $slew_buffered slew buffers"
  write_db $out/close.odb
}
report_cell_counts close
stage_time close $stage_start
