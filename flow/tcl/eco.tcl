source flow/tcl/setup.tcl
source flow/tcl/repair.tcl
source flow/tcl/port_registers.tcl
source flow/tcl/compare_margin.tcl
set ::clock_tree_built 1

# EXTRACTION APART
# Extraction drops the router's patches from the database in memory, and a
# database edited and routed after that came out with sign-off faults, so
# each extraction runs in a session of its own and this one reads its SPEF.
proc extract_apart { db label } {
  set spef $::out/eco_$label.spef
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -exit -no_init -threads [ord::thread_count] -log $::out/eco_extract_$label.log flow/tcl/extract.tcl
  if { ![file exists $spef] } {
    error "extraction of $db wrote no $spef"
  }
  foreach view_corner $::corners {
    read_spef -corner $view_corner $spef
  }
}

load_design $out/route.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
extract_apart $out/route.odb before
# The port budgets count from the register nearest the tree's mean arrival,
# which the SDC picks when it is read. Read before the SPEF, it picked one
# on estimates without wires, 220 ps later than the top's fill-port
# registers, and the swaps chased input-port misses that sign-off does not
# see (R07: 815 cells).
read_sdc [sdc_file func]
set_propagated_clock [all_clocks]
hold_compare_margin

# INPUT PATHS
# Flat timing measures the input budgets from the register nearest the mean
# over every register, the partitions' included. On the top that register
# came 33 ps after the top's own at SS (R15: 679.9 against 647.2 ps), so
# fill_req_ready missed setup there by 29.7 ps while the top alone read
# +3.1 ps. ECO_INPUT_SETUP_MARGIN holds the paths from input ports to that
# much setup slack at SS.
set input_setup_margin [expr {[info exists ::env(ECO_INPUT_SETUP_MARGIN)] ? $::env(ECO_INPUT_SETUP_MARGIN) : 0.0}]
proc short_input_paths {} {
  find_timing_paths -path_delay max -corner ss -from [all_inputs -no_clocks] \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $::input_setup_margin
}

# ROUTED TIMING AND DESIGN RULES
# Hold and slew are judged with the scan enable free, so that the shift
# paths into the SI pins count. scan_enable's own paths have no input delay
# here, and the closing stage judges them.
# Hold is held to 4 ps, because sign-off read an input port's hold path in
# the central partition 2.5 ps worse than this session did (R13: -0.37 ps
# against +2.1 ps).
set hold_target 4.0
proc routed_misses { label } {
  unset_case_analysis [get_ports scan_enable]
  set misses 0
  foreach view_corner $::corners {
    set setup [sta::worst_slack -max -corner $view_corner]
    set hold [sta::worst_slack -min -corner $view_corner]
    puts [format "TIMING %s eco %s %s setup WNS %.1f ps, hold WNS %.1f ps" $::level $label $view_corner $setup $hold]
    if { $setup < 0 } { incr misses }
    if { $hold < $::hold_target } { incr misses }
  }
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts "DRV $::level eco $label: $slew slew and $cap capacitance violations"
  set misses [expr {$misses + $slew + $cap}]
  set unbuffered [unbuffered_inputs]
  puts "PORTS $::level eco $label: [llength $unbuffered] inputs meet logic with no buffer: [lmap term $unbuffered {$term getName}]"
  set misses [expr {$misses + [llength $unbuffered]}]
  set slow_clocks [slow_clock_nets]
  puts "CLOCK $::level eco $label: [llength $slow_clocks] leaf nets with a sink slew over $::clock_slew_limit ps at the slow corner"
  set misses [expr {$misses + [llength $slow_clocks]}]
  set late 0
  set early 0
  set worst 0.0
  foreach {inst latest earliest} [port_register_offsets] {
    if { $latest > $::port_late_limit } { incr late }
    if { $earliest < -$::port_late_limit } { incr early }
    foreach offset [list $latest $earliest] {
      if { abs($offset) > abs($worst) } { set worst $offset }
    }
  }
  puts [format "CLOCK %s eco %s: %d port registers more than %.0f ps after the mean and %d before it (worst %.1f ps)" \
    $::level $label $late $::port_late_limit $early $worst]
  set misses [expr {$misses + $late}]
  set_case_analysis 0 [get_ports scan_enable]
  if { $::input_setup_margin > 0 } {
    set short [llength [short_input_paths]]
    puts [format "INPUTS %s eco %s: %d endpoints of input ports under %.0f ps of setup at SS" $::level $label $short $::input_setup_margin]
    set misses [expr {$misses + $short}]
  }
  set far [llength [beyond_kits]]
  puts "SPARES $::level eco $label: $far cells beyond $::kit_reach_target um of a whole kit"
  return [expr {$misses + $far}]
}

# Input ports other than the clock whose net reaches anything but one buffer
# (or one delay cell that hold repair put there).
proc unbuffered_inputs {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getIoType] != "INPUT" || [$bterm getName] == "clk" || [$bterm getSigType] != "SIGNAL" } { continue }
    set net [$bterm getNet]
    if { $net == "NULL" } { continue }
    set loads [$net getITerms]
    if { $loads == {} } { continue }
    if { [llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]] } { continue }
    lappend found $bterm
  }
  return $found
}

# Leaf clock nets with a register or macro clock pin slower than the limit.
# Sign-off's clock slew limit is 60 ps at the typical corner; the slow
# corner's slew runs about a quarter higher, so 70 ps is judged here.
set clock_slew_limit 70.0
proc slow_clock_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] != "CLOCK" } { continue }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } { continue }
    set worst 0.0
    foreach term [$net getITerms] {
      if { $term == $driver } { continue }
      set inst [$term getInst]
      if { ![string match SDF* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock] } { continue }
      set slew [get_property [get_pins [$inst getName]/[[$term getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    if { $worst > $::clock_slew_limit } { lappend found $net }
  }
  return $found
}

# PORT REGISTERS
# Sign-off holds every register on a port path within 50 ps of the mean
# arrival over all registers, at each corner. The tree stage matches them on
# the placement estimate, but in the central partition the routed mean came
# out 32 ps earlier while the latest port registers kept their arrival (R10:
# 75 ps late), and on the top the fill-port registers, fed over a long wire
# whose delay does not scale with the corner, were 51.6 ps late at FF alone
# (R14). Here a port register more than 40 ps after the mean at either
# corner on the extracted layout gets the buffers of its clock path swapped
# to their SLVT twins, from the leaf up, one more each round. A round that
# breaks hold is taken back.
set port_registers [lsort -unique [port_registers]]
set port_late_limit 40.0

# The latest arrival of a clock pin at each corner of the session, in ps.
# Every clock path is faster at FF than at SS, so the later of the two is
# the slow corner's.
proc clock_arrivals { inst } {
  set vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0]
  set iterator [$vertex path_iterator rise max]
  set arrivals {}
  while { [$iterator has_next] } {
    lappend arrivals [expr {[[$iterator next] arrival] * 1e12}]
  }
  $iterator finish
  if { $arrivals == {} } { return {} }
  if { [llength $arrivals] != [llength $::corners] } {
    error "[$inst getName]/CLK has [llength $arrivals] clock arrivals for the corners $::corners"
  }
  return [lsort -real -decreasing $arrivals]
}

# The mean clock arrival over all registers at each corner, latest first.
proc register_means {} {
  # The path iterator reads arrivals as they stand, so timing is brought up
  # to date first.
  sta::worst_slack -max -corner [lindex $::corners 0]
  set sums [lrepeat [llength $::corners] 0.0]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match SDF* [[$inst getMaster] getName]] } { continue }
    set arrivals [clock_arrivals $inst]
    if { $arrivals == {} } { continue }
    set sums [lmap sum $sums arrival $arrivals {expr {$sum + $arrival}}]
    incr count
  }
  if { $count == 0 } { error "no register has a clock arrival" }
  return [lmap sum $sums {expr {$sum / $count}}]
}

# Each port register with its latest and its earliest offset from the mean
# over the corners.
proc port_register_offsets {} {
  set means [register_means]
  set offsets {}
  foreach inst $::port_registers {
    set shifts [lmap arrival [clock_arrivals $inst] mean $means {expr {$arrival - $mean}}]
    lappend offsets $inst [tcl::mathfunc::max {*}$shifts] [tcl::mathfunc::min {*}$shifts]
  }
  return $offsets
}
proc hold_worst {} {
  unset_case_analysis [get_ports scan_enable]
  set worst [expr {min([sta::worst_slack -min -corner ss], [sta::worst_slack -min -corner ff])}]
  set_case_analysis 0 [get_ports scan_enable]
  return $worst
}
proc speed_late_port_registers {} {
  set db [ord::get_db]
  set hold_before [hold_worst]
  for { set round 0 } { $round < 6 } { incr round } {
    set late {}
    foreach {inst latest earliest} [port_register_offsets] {
      if { $latest > $::port_late_limit } { lappend late $inst }
    }
    if { $late == {} } { break }
    set swapped {}
    foreach inst $late {
      set term [$inst findITerm CLK]
      while { 1 } {
        set driver [[$term getNet] getFirstOutput]
        if { $driver == "NULL" } { break }
        set buffer [$driver getInst]
        set master [[$buffer getMaster] getName]
        if { ![string match BUF* $master] } { break }
        if { [string match *_ASAP7_75t_L $master] } {
          $buffer swapMaster [$db findMaster [string range $master 0 end-1]SL]
          lappend swapped [list $buffer $master]
          break
        }
        set term [$buffer findITerm A]
      }
    }
    if { $swapped == {} } { break }
    set hold [hold_worst]
    if { $hold < 0 && $hold < $hold_before } {
      foreach entry $swapped {
        lassign $entry buffer master
        $buffer swapMaster [$db findMaster $master]
      }
      puts [format "ECO %s: clock round %d taken back, hold %.1f ps with its %d swaps" $::level $round $hold [llength $swapped]]
      break
    }
    puts [format "ECO %s: clock round %d, %d port registers late, %d clock buffers to SLVT, hold %.1f ps" \
      $::level $round [llength $late] [llength $swapped] $hold]
  }
}

# SPARE REACH
# A kit must lie within 20 um of every cell, measured to its farthest
# member. Repair put buffers and delay cells on the scan hops between kits
# in the top's channels after the kits were placed, up to 26.5 um from any
# (R14). Such a cell is moved here along the line to the nearest kit until
# it is 18 um from all of its members, and its nets are rerouted.
set kit_reach_target 19.5
set kit_move_target 18.0
set kits [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_(\d+)_\w+$} [$inst getName] -> kit] } {
    set box [$inst getBBox]
    dict lappend kits $kit [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
set kit_bins [dict create]
dict for {kit members} $kits {
  lassign [lindex $members 0] x y
  dict lappend kit_bins [list [expr {int($x / 10)}] [expr {int($y / 10)}]] $members
}

# The distance from a point to the kit whose farthest member is nearest,
# with that kit's members.
proc nearest_kit { x y } {
  set candidates {}
  for { set dx -2 } { $dx <= 2 } { incr dx } {
    for { set dy -2 } { $dy <= 2 } { incr dy } {
      set key [list [expr {int($x / 10) + $dx}] [expr {int($y / 10) + $dy}]]
      if { [dict exists $::kit_bins $key] } { lappend candidates {*}[dict get $::kit_bins $key] }
    }
  }
  set best [list Inf {}]
  foreach pass {near all} {
    foreach members $candidates {
      set reach 0.0
      foreach member $members {
        set reach [expr {max($reach, hypot([lindex $member 0] - $x, [lindex $member 1] - $y))}]
      }
      if { $reach < [lindex $best 0] } { set best [list $reach $members] }
    }
    if { [lindex $best 0] <= 20.0 } { break }
    set candidates [dict values $::kits]
  }
  return $best
}

proc cell_centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Standard cells beyond the reach target, kits, taps and fill left out.
proc beyond_kits {} {
  set far {}
  if { [dict size $::kits] == 0 } { return $far }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP} \
           || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [string match spare_* [$inst getName]] } {
      continue
    }
    if { [lindex [nearest_kit {*}[cell_centre $inst]] 0] > $::kit_reach_target } { lappend far $inst }
  }
  return $far
}

proc move_into_kit_reach {} {
  set moved {}
  foreach inst [beyond_kits] {
    set master [[$inst getMaster] getName]
    lassign [cell_centre $inst] x y
    lassign [nearest_kit $x $y] reach members
    if { ![regexp {^(BUF|HB)} $master] } {
      puts [format "ECO %s: %s (%s) is %.1f um from a whole kit and is not a buffer, so it stays" $::level [$inst getName] $master $reach]
      continue
    }
    set kit_x [tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]]
    set kit_y [tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]]
    set kit_x [expr {$kit_x / [llength $members]}]
    set kit_y [expr {$kit_y / [llength $members]}]
    for { set step 1 } { $step <= 100 } { incr step } {
      set new_x [expr {$x + ($kit_x - $x) * $step / 100.0}]
      set new_y [expr {$y + ($kit_y - $y) * $step / 100.0}]
      set new_reach 0.0
      foreach member $members {
        set new_reach [expr {max($new_reach, hypot([lindex $member 0] - $new_x, [lindex $member 1] - $new_y))}]
      }
      if { $new_reach <= $::kit_move_target } { break }
    }
    set box [$inst getBBox]
    $inst setLocation [expr {round($new_x * $::dbu - ([$box xMax] - [$box xMin]) / 2.0)}] [expr {round($new_y * $::dbu - ([$box yMax] - [$box yMin]) / 2.0)}]
    $inst setPlacementStatus PLACED
    puts [format "ECO %s: %s moved from %.1f um to %.1f um of a whole kit" $::level [$inst getName] $reach $new_reach]
    lappend moved $inst
  }
  return $moved
}

set misses [routed_misses before]
if { $misses == 0 } {
  puts "ECO $level: routed timing and design rules met, no change"
  file copy -force $out/route.odb $out/eco.odb
  file mtime $out/eco.odb [clock seconds]
  stage_time eco $stage_start
  exit
}
# ECO_REPAIR=0 keeps the routed database as it is, misses and all.
set eco_mode [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "auto"}]
if { $eco_mode == 0 } {
  puts "ECO $level: $misses misses at the routed database; repair skipped (ECO_REPAIR=0)"
  file copy -force $out/route.odb $out/eco.odb
  file mtime $out/eco.odb [clock seconds]
  stage_time eco $stage_start
  exit
}

# ECO_REPAIR=swap: setup is repaired by Vt swaps alone. An LVT cell and its
# SLVT twin share their outline and pins, so the routed wires stand as they
# are and nothing is rerouted. The swap is checked below: any other change
# ends the stage. ECO_REPAIR=auto (the default) goes on to the rerouting
# repair below only when misses are left after the swaps, and ECO_REPAIR=1
# goes to it directly.
if { $eco_mode in {swap auto} } {
  set before_cells [dict create]
  foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  speed_late_port_registers

  # Leaf buffers whose sinks are over the clock slew limit take their SLVT
  # twins: in the central partition eleven clock pins on leaves that the
  # tree's port-register step loaded reached 62.6 ps at TT (R10).
  set clock_swaps 0
  unset_case_analysis [get_ports scan_enable]
  foreach net [slow_clock_nets] {
    set buffer [[$net getFirstOutput] getInst]
    set master [[$buffer getMaster] getName]
    if { [string match *_ASAP7_75t_L $master] } {
      $buffer swapMaster [[ord::get_db] findMaster [string range $master 0 end-1]SL]
      incr clock_swaps
    }
  }
  set_case_analysis 0 [get_ports scan_enable]
  puts "ECO $level: $clock_swaps leaf buffers of slow clock nets to SLVT, [llength [slow_clock_nets]] slow clock nets left"

  # repair_timing -sequence vt_swap ended in a segmentation fault here, so
  # the swap is made directly: every LVT cell on the data path to an
  # endpoint under 2 ps at the slow corner takes its SLVT twin, in rounds.
  # So does every LVT cell on a path from an input port under
  # ECO_INPUT_SETUP_MARGIN: in R16 those paths counted as misses only after
  # the swaps, went to the rerouting repair, whose setup margin is 2 ps, and
  # left fill_req_ready at +8.6 ps on the top against 40 ps asked.
  # The cells are gathered before any swap, since a timing update frees the
  # paths.
  set db [ord::get_db]
  proc lvt_twins_on { ends twins } {
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set term [sta::sta_to_db_pin $pin]
        if { $term == "NULL" || $term == "" } { continue }
        if { [[$term getNet] getSigType] == "CLOCK" } { continue }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if { [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} $master] || ![string match *_ASAP7_75t_L $master] } { continue }
        set twin [[ord::get_db] findMaster [string range $master 0 end-1]SL]
        if { $twin == "NULL" } { continue }
        dict set twins [$inst getName] [list $inst $twin]
      }
    }
    return $twins
  }
  for { set round 0 } { $round < 6 } { incr round } {
    # Each search frees the paths of the one before, so each set is read
    # before the next search.
    set ends [find_timing_paths -path_delay max -corner ss -group_path_count 500 -endpoint_path_count 1 -slack_max 2.0]
    set end_count [llength $ends]
    set twins [lvt_twins_on $ends [dict create]]
    set input_count 0
    if { $input_setup_margin > 0 } {
      set input_ends [short_input_paths]
      set input_count [llength $input_ends]
      set twins [lvt_twins_on $input_ends $twins]
    }
    if { $end_count == 0 && $input_count == 0 } { break }
    dict for {name pair} $twins {
      lassign $pair inst twin
      $inst swapMaster $twin
    }
    set changed [dict size $twins]
    puts [format "ECO %s: swap round %d, %d endpoints under 2 ps and %d input-port endpoints under %.0f ps, %d cells to SLVT, setup WNS %.1f ps at SS" \
      $level $round $end_count $input_count $input_setup_margin $changed [sta::worst_slack -max -corner ss]]
    if { $changed == 0 } { break }
  }
  # Drivers of nets over the slew limit, scan flops included, take their
  # SLVT twins, which drive harder from the same outline: on the central
  # partition's second routed database 63 slew misses fell to 10, hold
  # unchanged (R08). The hold check below shows what the faster cells cost.
  unset_case_analysis [get_ports scan_enable]
  for { set round 0 } { $round < 3 } { incr round } {
    set report $out/eco_slew_$round.rpt
    report_check_types -max_slew -violators > $report
    set file [open $report]
    set drivers [dict create]
    foreach line [split [read $file] \n] {
      if { ![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin] } { continue }
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if { $inst == "NULL" } { error "ECO slew report names $name, which the database lacks" }
      set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
      if { $driver != "NULL" } { dict set drivers [[$driver getInst] getName] [$driver getInst] }
    }
    close $file
    set changed 0
    dict for {name inst} $drivers {
      set master [[$inst getMaster] getName]
      if { [regexp {^(DFF|ICG)} $master] || ![string match *_ASAP7_75t_L $master] } { continue }
      set twin [$db findMaster [string range $master 0 end-1]SL]
      if { $twin == "NULL" } { continue }
      $inst swapMaster $twin
      incr changed
    }
    puts "ECO $level: slew round $round, [dict size $drivers] drivers of nets over the limit, $changed to SLVT, [sta::max_slew_violation_count] slew misses left"
    if { $changed == 0 } { break }
  }
  set_case_analysis 0 [get_ports scan_enable]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before_cells $name] } { error "ECO swap added $name" }
    lassign [dict get $before_cells $name] master location orient
    if { $location != [$inst getLocation] || $orient != [$inst getOrient] } { error "ECO swap moved $name" }
    set new_master [[$inst getMaster] getName]
    if { $new_master == $master } { continue }
    regsub {_ASAP7_75t_S?L$} $master {} base
    regsub {_ASAP7_75t_S?L$} $new_master {} new_base
    if { $base != $new_base } { error "ECO swap resized $name from $master to $new_master" }
    incr swapped
  }
  if { [llength [$block getInsts]] != [dict size $before_cells] } { error "ECO swap removed cells" }
  puts "ECO $level: $swapped cells swapped between LVT and SLVT"
  set left [routed_misses swapped]
  if { $eco_mode == "swap" || $left == 0 } {
    puts "ECO $level: no rerouting, $left misses left"
    write_db $out/eco.odb
    report_cell_counts eco
    stage_time eco $stage_start
    exit
  }
  puts "ECO $level: $left misses left after the swaps, repaired with rerouting"
}

# REPAIR ON THE ROUTED DATABASE
# A net is rerouted when its pins changed (ports too), or when one of its
# cells moved or was resized: the router keeps the wires of every other net.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } { continue }
    set pins {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list PORT [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

if { $eco_mode == 1 } {
  speed_late_port_registers
}

# The fillers are recorded before they are taken out, and each is put back
# where no new or moved cell stands. A decap placed anew beside wires that
# were routed without it broke M1 and M2 spacing in 500 places (R13).
set old_fillers {}
set old_row_spans [dict create]
set old_rows [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } { continue }
  set box [$inst getBBox]
  dict lappend old_row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  if { [string match FILLER_* [$inst getName]] } {
    lappend old_fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  } else {
    dict set old_rows [$inst getName] [$box yMin]
  }
}
remove_fillers
set before [net_signatures]
set before_masters [cell_masters]
global_route -start_incremental

# Port buffers, beside each input port that reaches logic unbuffered.
set port_buffers 0
foreach bterm [unbuffered_inputs] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L -location [list $x $y] \
    -buffer_name eco_port_[incr port_buffers]
}
puts "ECO $level: $port_buffers port buffers"

# Slow clock leaves: the sinks more than 15 um from the leaf buffer move to
# a BUFx8 beside them, fed from the leaf buffer's own input, so that they
# keep the same number of stages. Distances and the new buffer's place are
# taken at the pins. Taken at the cells' origins, an L1 data macro whose
# clock pin lay 6 um from its leaf buffer, 84 um above the macro's origin,
# was split off to a buffer at that origin; the new wire made the macro's
# clock 136 ps later at FF and broke hold on 152 fill-data paths into it
# (R19: -45.6 ps).
set clock_splits 0
unset_case_analysis [get_ports scan_enable]
foreach net [slow_clock_nets] {
  set driver [[$net getFirstOutput] getInst]
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  set far {}
  foreach term [$net getITerms] {
    if { [$term getIoType] != "INPUT" } { continue }
    lassign [$term getAvgXY] found x y
    if { abs($x - $driver_x) + abs($y - $driver_y) > 15 * $dbu } { lappend far [list $term $x $y] }
  }
  if { $far == {} } {
    # All sinks near: a larger leaf buffer.
    set larger [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    if { [[$driver getMaster] getName] != "BUFx16f_ASAP7_75t_L" } {
      $driver swapMaster $larger
      puts "ECO $level: leaf buffer [$driver getName] sized up"
    }
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    incr sum_x [lindex $entry 1]
    incr sum_y [lindex $entry 2]
  }
  set name eco_clkbuf_[incr clock_splits]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
  set split_net [odb::dbNet_create $block ${name}_net]
  $split_net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $split_net
  foreach entry $far {
    [lindex $entry 0] disconnect
    [lindex $entry 0] connect $split_net
  }
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  puts "ECO $level: $name takes [llength $far] sinks of [$net getName] more than 15 um from [$driver getName]"
}
set_case_analysis 0 [get_ports scan_enable]

# Late port registers far from their leaf move to the sibling leaf (on the
# same parent net) within 15 um whose registers arrive earliest, when those
# arrive earlier than the register does. In the central partition
# u_registers.preload_running sat 49 um from its leaf buffer and 51.8 ps
# after the mean at FF, 10 um from a sibling leaf whose registers read
# 41 ps (R15).
proc latest_offset { net means } {
  # A register moved before this one leaves the arrivals out of date.
  sta::worst_slack -max -corner [lindex $::corners 0]
  set worst {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if { [$term getIoType] != "INPUT" || ![string match SDF* [[$inst getMaster] getName]] } { continue }
    set arrivals [clock_arrivals $inst]
    if { $arrivals == {} } { continue }
    set offset [tcl::mathfunc::max {*}[lmap arrival $arrivals mean $means {expr {$arrival - $mean}}]]
    if { $worst == {} || $offset > $worst } { set worst $offset }
  }
  return $worst
}
set means [register_means]
foreach {inst latest earliest} [port_register_offsets] {
  if { $latest <= $port_late_limit } { continue }
  set term [$inst findITerm CLK]
  set leaf [[[$term getNet] getFirstOutput] getInst]
  lassign [cell_centre $inst] x y
  lassign [cell_centre $leaf] leaf_x leaf_y
  set reach [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
  if { $reach <= 15 } { continue }
  set best {}
  set best_offset [expr {$latest - 2.0}]
  foreach sibling_term [[[$leaf findITerm A] getNet] getITerms] {
    set sibling [$sibling_term getInst]
    if { $sibling == $leaf || [$sibling_term getIoType] != "INPUT" || ![string match BUF* [[$sibling getMaster] getName]] } { continue }
    lassign [cell_centre $sibling] sibling_x sibling_y
    if { abs($x - $sibling_x) + abs($y - $sibling_y) > 15 } { continue }
    set offset [latest_offset [[$sibling findITerm Y] getNet] $means]
    if { $offset != {} && $offset < $best_offset } {
      set best $sibling
      set best_offset $offset
    }
  }
  if { $best == {} } {
    puts [format "ECO %s: %s is %.1f um from its leaf and %.1f ps late, with no earlier sibling leaf within 15 um" \
      $level [$inst getName] $reach $latest]
    continue
  }
  $term disconnect
  $term connect [[$best findITerm Y] getNet]
  puts [format "ECO %s: %s (%.1f ps late) moves from %s, %.1f um away, to %s, whose registers are %.1f ps late" \
    $level [$inst getName] $latest [$leaf getName] $reach [$best getName] $best_offset]
}

# Hold buffers come off input paths under the margin one at a time, each
# kept out only while every pin it drove keeps 3 ps of hold over the target
# at both corners. The changed nets have no wires yet, so this reads hold a
# little low. Those on fill_req_ready went in when the fill-port registers
# were late at FF (R14). The clock swaps made them earlier, which left 39 to
# 50 ps of hold at FF and 124 ps of delay at SS (R15). Taking off every such
# buffer at once and leaving hold to the repair below put slower ones back
# on cfg_valid and missed setup by 3.0 ps (R16). The buffers are taken out
# by hand, since remove_buffers stopped global routing's incremental mode
# with GRT-0703.
proc detach_buffer { inst } {
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  set input_net [$input getNet]
  set output_net [$output getNet]
  if { [llength [$input_net getBTerms]] > 0 || [llength [$output_net getBTerms]] > 0 } { return {} }
  set loads {}
  foreach term [$output_net getITerms] {
    if { [$term getInst] != $inst } { lappend loads $term }
  }
  $input disconnect
  $output disconnect
  foreach term $loads {
    $term disconnect
    $term connect $input_net
  }
  return [list $input_net $output_net $loads]
}
proc attach_buffer { inst detached } {
  lassign $detached input_net output_net loads
  foreach term $loads {
    $term disconnect
    $term connect $output_net
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
}
if { $input_setup_margin > 0 } {
  # The paths are read to the end before the timing changes, since a
  # timing update frees them.
  set candidates [dict create]
  set short_ends [short_input_paths]
  foreach end $short_ends {
    foreach pin [[$end path] pins] {
      set term [sta::sta_to_db_pin $pin]
      if { $term == "NULL" || $term == "" } { continue }
      set inst [$term getInst]
      if { [string match HB* [[$inst getMaster] getName]] } { dict set candidates [$inst getName] $inst }
    }
  }
  set short_count [llength $short_ends]
  unset_case_analysis [get_ports scan_enable]
  set ranked {}
  dict for {name inst} $candidates {
    lappend ranked [list [get_property [sta::find_pin $name/Y] slack_min] $name $inst]
  }
  set removed 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    lassign $entry slack_before name inst
    if { $slack_before < $hold_target + 3.0 } { break }
    set detached [detach_buffer $inst]
    if { $detached == {} } { continue }
    set slack_after 1e30
    foreach term [lindex $detached 2] {
      set slack_after [expr {min($slack_after, [get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] slack_min])}]
    }
    if { $slack_after < $hold_target + 3.0 } {
      attach_buffer $inst $detached
      puts [format "ECO %s: hold buffer %s stays, %.1f ps of hold without it" $level $name $slack_after]
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy [lindex $detached 1]
    incr removed
    puts [format "ECO %s: hold buffer %s taken off, hold %.1f ps before and %.1f ps after" $level $name $slack_before $slack_after]
  }
  set_case_analysis 0 [get_ports scan_enable]
  puts [format "ECO %s: %d hold buffers taken off %d input paths under %.0f ps at SS" \
    $level $removed $short_count $input_setup_margin]
}

# A whole reroute after this repair moves every wire: in the central
# partition it took hold at SS from 7.3 to -1.1 ps on a scan hop and left
# three pins over the slew limit (worst 0.328 ns), where the swapped
# database had none (R18). Before a whole reroute the repair keeps 10% of
# slew and capacitance and 12 ps of hold in hand.
set reroute_all [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) == "all"}]
set drv_margin [expr {$reroute_all ? 10 : 0}]
set repair_hold_margin [expr {$reroute_all ? 12.0 : $hold_target}]

# Slew and capacitance, the scan enable's tree included.
unset_case_analysis [get_ports scan_enable]
repair_design -slew_margin $drv_margin -cap_margin $drv_margin
set_case_analysis 0 [get_ports scan_enable]
repair_timing -setup -setup_margin 2 -repair_tns 100 -sequence "sizeup,swap,buffer,vt_swap"
repair_hold $repair_hold_margin
set moved [move_into_kit_reach]

# Only new, resized and moved cells move: the others are locked around
# legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] != "PLACED" || $inst in $moved } { continue }
  if { [dict exists $before_masters $name] && [dict get $before_masters $name] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
set changed_boxes {}
set affected_rows [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend changed_boxes $box
    dict set affected_rows [$box yMin] 1
    if { [dict exists $old_rows [$inst getName]] } {
      dict set affected_rows [dict get $old_rows [$inst getName]] 1
    }
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "ECO $level: [llength $changed_boxes] new, resized or moved cells"

set restored 0
foreach filler $old_fillers {
  lassign $filler name master_name location orient status
  if { [$block findInst $name] != "NULL" } { continue }
  set master [[ord::get_db] findMaster $master_name]
  lassign $location x_min y_min
  set x_max [expr {$x_min + [$master getWidth]}]
  set y_max [expr {$y_min + [$master getHeight]}]
  set free 1
  foreach box $changed_boxes {
    if { $x_min < [$box xMax] && $x_max > [$box xMin] && $y_min < [$box yMax] && $y_max > [$box yMin] } {
      set free 0
      break
    }
  }
  if { !$free } { continue }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x_min $y_min
  $inst setPlacementStatus $status
  incr restored
}
puts "ECO $level: $restored of [llength $old_fillers] fillers put back"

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

# A new neighbour can leave an untouched pin without an access point that
# its old wire can use, which stopped the router with DRT-1231 (R13), so
# the nets of every cell beside a changed one are rerouted too.
set neighbour_nets [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } { continue }
  set box [$inst getBBox]
  foreach changed $changed_boxes {
    if { [$box xMin] < [$changed xMax] + $dbu && [$box xMax] > [$changed xMin] - $dbu \
           && [$box yMin] <= [$changed yMax] && [$box yMax] >= [$changed yMin] } {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } { dict set neighbour_nets [$net getName] $net }
      }
      break
    }
  }
}
dict for {name net} $neighbour_nets {
  odb::dbWire_destroy [$net getWire]
}
puts "ECO $level: [dict size $neighbour_nets] nets of neighbouring cells rerouted"

# ECO_REROUTE=all routes the whole level again on its guides. Rerouting only
# the changed nets and their neighbours left the central partition's router
# with 968 violations after its first pass, most of them M1 and M2 spacing at
# cell pins beside the old wires (R15).
if { $reroute_all } {
  set destroyed 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "ECO $level: every wire taken out, $destroyed nets rerouted on their guides"
}

# Sites in the changed rows that were covered before and are empty now take
# plain fillers of their left neighbour's Vt, for the spacing reason above.
# The legalizer does not see fillers put back by script, so its own filler
# placement would overlap them.
set current_row_spans [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } { continue }
  set box [$inst getBBox]
  if { [dict exists $affected_rows [$box yMin]] } {
    dict lappend current_row_spans [$box yMin] [list [$box xMin] [$box xMax] [[$inst getMaster] getName]]
  }
}
set gap_fillers 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set y [$row_box yMin]
  if { ![dict exists $affected_rows $y] } { continue }
  set spans [lsort -integer -index 0 [expr {[dict exists $current_row_spans $y] ? [dict get $current_row_spans $y] : {}}]]
  lappend spans [list [$row_box xMax] [$row_box xMax] {}]
  set cursor [$row_box xMin]
  set left_master {}
  foreach span $spans {
    lassign $span span_min span_max master
    # A row that a macro splits is several rows at one height.
    set span_min [expr {min($span_min, [$row_box xMax])}]
    if { $span_min > $cursor } {
      set vt [expr {[string match *_SL $left_master] || ($left_master == {} && [string match *_SL $master]) ? "SL" : "L"}]
      foreach old_span [expr {[dict exists $old_row_spans $y] ? [dict get $old_row_spans $y] : {}}] {
        set fill_x [expr {max($cursor, [lindex $old_span 0])}]
        set fill_end [expr {min($span_min, [lindex $old_span 1])}]
        while { $fill_x < $fill_end } {
          set filler_master [[ord::get_db] findMaster FILLER_ASAP7_75t_$vt]
          if { $fill_x + [$filler_master getWidth] > $fill_end } {
            set filler_master [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_$vt]
          }
          set filler [odb::dbInst_create $block $filler_master FILLER_eco_[incr gap_fillers]]
          $filler setOrient [$row getOrient]
          $filler setLocation $fill_x $y
          $filler setPlacementStatus PLACED
          incr fill_x [$filler_master getWidth]
        }
      }
    }
    if { $span_max > $cursor } {
      set cursor $span_max
      set left_master $master
    }
    if { $cursor >= [$row_box xMax] } { break }
  }
}
puts "ECO $level: $gap_fillers fillers in the gaps of [dict size $affected_rows] changed rows"
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
set end_iter [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
detailed_route -output_drc $out/eco_drc.rpt \
  -or_seed 1 -verbose 1 -droute_end_iter $end_iter
set violations 0
if { [file exists $out/eco_drc.rpt] } {
  set report [open $out/eco_drc.rpt]
  set violations [llength [regexp -all -inline {violation type} [read $report]]]
  close $report
}
puts "ROUTE $level: $violations router violations after the ECO"
write_db $out/eco.odb

extract_apart $out/eco.odb after
routed_misses after
report_cell_counts eco
stage_time eco $stage_start
