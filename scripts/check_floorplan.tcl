set level $::env(LEVEL)
set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/flow/$level/place.odb"}]
set synth_file [expr {[info exists ::env(SYNTH)] ? $::env(SYNTH) : "[file dirname $db_file]/synth.v"}]

# TARGETS
set start_utilization [dict create ccu_quadrant 0.46 ccu_central 0.52]
set utilization_tolerance 0.02
set aspect_tolerance 0.01
set halo_um 2.0
set min_row_um 14.0
set own_chains [dict create ccu_quadrant 8 ccu_central 8 ccu_top 4]
set top_routing_layer [dict create ccu_quadrant M6 ccu_central M6 ccu_top M7]
set bottom_routing_layer M2

set failures 0

proc item { name passed text } {
  if { $passed } {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr ::failures
  }
}

proc um { value } {
  return [expr {$value / double($::dbu)}]
}

proc first_few { names } {
  set shown [lrange $names 0 4]
  if { [llength $names] > 5 } {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

# DATABASE
if { ![file exists $db_file] } {
  item database 0 "$db_file does not exist"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
if { [$block getName] != $level } {
  item database 0 "$db_file holds [$block getName], not $level"
  exit 1
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

set unplaced {}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    lappend unplaced [$inst getName]
  }
}
item placed [expr {$unplaced == {}}] [expr {$unplaced == {} \
  ? "[llength $cells] cells and [llength $macros] macros placed" \
  : "[llength $unplaced] instances unplaced: [first_few $unplaced]"}]

proc macros_of { master_name } {
  set found {}
  foreach inst $::macros {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command compare_x $found]
}

proc compare_x { a b } {
  return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}

proc box_area { master } {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# UTILIZATION
# The outline is judged against the synthesized netlist with every flop at
# its scan twin's size, as the floorplan sized it, so the cells that
# placement and repair add do not count.
if { [dict exists $start_utilization $level] } {
  set planned [dict get $start_utilization $level]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  if { ![file exists $synth_file] } {
    item utilization 0 "$synth_file does not exist"
  } else {
    set synth_area 0.0
    set unknown {}
    set netlist [open $synth_file]
    while { [gets $netlist line] >= 0 } {
      if { [regexp {^\s+([A-Za-z]\w*)\s+\S+\s*\(} $line -> master_name] && $master_name ni {module assign} } {
        set master [[ord::get_db] findMaster $master_name]
        if { $master == "NULL" } {
          lappend unknown $master_name
        } else {
          # The floorplan counts every flop at the size of the scan twin
          # that replaces it, so the check does too.
          if { [regsub {^DFFHQN(x[123])_} $master_name {SDFH\1_} scan_name] } {
            set twin [[ord::get_db] findMaster $scan_name]
            if { $twin == "NULL" } {
              lappend unknown $scan_name
              continue
            }
            set master $twin
          }
          set synth_area [expr {$synth_area + [box_area $master]}]
        }
      }
    }
    close $netlist
    set started [expr {$synth_area / $core_area}]
    set placed_area 0.0
    foreach inst [$block getInsts] {
      set placed_area [expr {$placed_area + [box_area [$inst getMaster]]}]
    }
    set placed [expr {$placed_area / $core_area}]
    set text [format "%.1f%% at the start (planned %.0f%%), %.1f%% placed, core %.0f um2" \
      [expr {100 * $started}] [expr {100 * $planned}] [expr {100 * $placed}] $core_area]
    if { $unknown != {} } {
      item utilization 0 "$text; masters not in the database: [first_few [lsort -unique $unknown]]"
    } else {
      item utilization [expr {abs($started - $planned) <= $utilization_tolerance}] $text
    }
  }
}

# OUTLINE
if { $level != "ccu_top" } {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  item outline [expr {abs($ratio - 2.0) <= 2.0 * $aspect_tolerance}] \
    [format "die %.3f x %.3f um, %.3f:1 (planned 2:1, wide side north and south)" [um [$die dx]] [um [$die dy]] $ratio]
}

# MACRO ORIENTATIONS
# fakeram pins sit on the macro's west edge, so MY turns them east. A left MY
# and a right R0 face each other.
proc facing_pairs { masters } {
  set wrong {}
  set seen {}
  foreach inst [macros_of $masters] {
    lappend seen "[$inst getName] [$inst getOrient]"
  }
  set index 0
  foreach inst [macros_of $masters] {
    set wanted [expr {$index % 2 == 0 ? "MY" : "R0"}]
    if { [$inst getOrient] != $wanted } {
      lappend wrong "[$inst getName] is [$inst getOrient], not $wanted"
    }
    incr index
  }
  return [list $wrong $seen]
}

switch $level {
  ccu_quadrant {
    lassign [facing_pairs fakeram7_64x256] wrong seen
    set count [llength [macros_of fakeram7_64x256]]
    if { $count != 2 } {
      lappend wrong "$count L0 data macros, not 2"
    }
    item macros [expr {$wrong == {}}] \
      [expr {$wrong == {} ? "L0 data macros left MY, right R0: [join $seen {, }]" : [join $wrong "; "]}]
  }
  ccu_central {
    lassign [facing_pairs fakeram_256x128] wrong seen
    set data [macros_of fakeram_256x128]
    if { [llength $data] != 8 } {
      lappend wrong "[llength $data] L1 data macros, not 8"
    }
    set rows [lsort -unique [lmap inst $data {[$inst getBBox] yMin}]]
    if { [llength $rows] != 1 } {
      lappend wrong "the L1 data macros stand in [llength $rows] rows, not one"
    }
    item macros [expr {$wrong == {}}] \
      [expr {$wrong == {} ? "L1 data macros in one row as facing pairs MY R0: [join $seen {, }]" : [join $wrong "; "]}]
  }
  ccu_top {
    set wanted [dict create u_quadrant_0 R0 u_quadrant_1 R0 u_quadrant_2 MX u_quadrant_3 MX u_central R0]
    set wrong {}
    set seen {}
    dict for {name orient} $wanted {
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        lappend wrong "$name is missing"
      } elseif { [$inst getOrient] != $orient } {
        lappend wrong "$name is [$inst getOrient], not $orient"
      } else {
        lappend seen "$name $orient"
      }
    }
    item macros [expr {$wrong == {}}] [expr {$wrong == {} ? [join $seen ", "] : [join $wrong "; "]}]
  }
}

# MACRO LEGALITY
set wrong {}
foreach macro $macros {
  set box [$macro getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend wrong "[$macro getName] leaves the core"
  }
  foreach other $macros {
    set far [$other getBBox]
    if { [$macro getName] < [$other getName] && [$box xMin] < [$far xMax] && [$box xMax] > [$far xMin] \
           && [$box yMin] < [$far yMax] && [$box yMax] > [$far yMin] } {
      lappend wrong "[$macro getName] overlaps [$other getName]"
    }
  }
}
item macro_legality [expr {$wrong == {}}] [expr {$wrong == {} \
  ? "[llength $macros] macros inside the core, none overlapping" : [first_few $wrong]}]

# SUPPLIES
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
item supplies [expr {$loose == {}}] [expr {$loose == {} \
  ? "every supply pin on a net" : "[llength $loose] supply pins unconnected: [first_few $loose]"}]

# HALOS
set halo [expr {round($halo_um * $dbu)}]
set inside {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if { [$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo \
           && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo } {
      lappend inside "[$inst getName] by [$macro getName]"
    }
  }
}
item halos [expr {$inside == {}}] [expr {$inside == {} \
  ? "no cell within $halo_um um of [llength $macros] macros" \
  : "[llength $inside] cells within $halo_um um of a macro: [first_few $inside]"}]

# KEEP-OUTS
# Row pieces shorter than 14 um between macro halos get no tap, so they must
# hold no cell, and neither may a hard placement blockage.
set obstacles {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lappend obstacles {*}$hard_blockages
set short_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set cuts {}
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if { $y0 < [$box yMax] && $y1 > [$box yMin] } {
      lappend cuts [list $x0 $x1]
    }
  }
  set left [$box xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x0 x1
    if { $x0 > $left && $x0 - $left < $min_row_um * $dbu } {
      lappend short_pieces [list $left [$box yMin] $x0 [$box yMax]]
    }
    set left [expr {max($left, $x1)}]
  }
  if { [$box xMax] > $left && [$box xMax] - $left < $min_row_um * $dbu } {
    lappend short_pieces [list $left [$box yMin] [$box xMax] [$box yMax]]
  }
}
set stranded {}
foreach inst $cells {
  if { [string match TAPCELL* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  foreach piece [concat $short_pieces $hard_blockages] {
    lassign $piece x0 y0 x1 y1
    if { [$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box xMax] > $x0 } {
      lappend stranded [$inst getName]
      break
    }
  }
}
item keepouts [expr {$stranded == {}}] [expr {$stranded == {} \
  ? "no cell in [llength $hard_blockages] hard blockages or [llength $short_pieces] row pieces under $min_row_um um" \
  : "[llength $stranded] cells in hard blockages or row pieces under $min_row_um um: [first_few $stranded]"}]

# PIN SIDES
proc pin_edge { bterm } {
  set die [$::block getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box yMax] == [$die yMax] } { return north }
      if { [$box yMin] == [$die yMin] } { return south }
      if { [$box xMin] == [$die xMin] } { return west }
      if { [$box xMax] == [$die xMax] } { return east }
      return inside
    }
  }
  return unplaced
}

proc pin_x { bterm } {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return 0
}

# Each rule is {pattern edge span}: ports matching pattern lie on edge, and
# within span {low high} of its length as fractions from west to east.
proc pin_rules { rules } {
  set wrong {}
  set counted 0
  set width [[$::block getDieArea] dx]
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    foreach rule $rules {
      lassign $rule pattern edge span
      if { ![string match $pattern $name] } {
        continue
      }
      incr counted
      set found [pin_edge $bterm]
      set along [expr {double([pin_x $bterm] - [[$::block getDieArea] xMin]) / $width}]
      if { $found != $edge } {
        lappend wrong "$name on $found, not $edge"
      } elseif { $along < [lindex $span 0] || $along > [lindex $span 1] } {
        lappend wrong [format "%s at %.0f%% of the %s edge, not within %.0f%% to %.0f%%" \
          $name [expr {100 * $along}] $edge [expr {100 * [lindex $span 0]}] [expr {100 * [lindex $span 1]}]]
      }
      break
    }
  }
  return [list $counted $wrong]
}

set whole {0.0 1.0}
switch $level {
  ccu_quadrant {
    set rules [list [list req_* north $whole] [list opnd_* north $whole]]
    set what "scheduler and operand pins on the north edge"
  }
  ccu_central {
    set corner 0.3334
    set rules [list \
      [list link0_* north [list 0.0 $corner]] [list link1_* north [list [expr {1 - $corner}] 1.0]] \
      [list link2_* south [list 0.0 $corner]] [list link3_* south [list [expr {1 - $corner}] 1.0]]]
    set what "link pins of quadrants 0 and 1 in the north corners, 2 and 3 in the south corners"
  }
  ccu_top {
    set rules [list [list q0_* north $whole] [list q1_* north $whole] [list q2_* south $whole] \
      [list q3_* south $whole] [list cfg_* west $whole] [list fill_* west $whole]]
    set what "q0 and q1 pins north, q2 and q3 south, configuration and fill west"
  }
}
lassign [pin_rules $rules] counted wrong
if { $counted == 0 } {
  lappend wrong "no port matches the rules"
}
item pins [expr {$wrong == {}}] [expr {$wrong == {} \
  ? "$what ($counted ports)" : "[llength $wrong] of $counted ports misplaced: [first_few $wrong]"}]

# ROUTING LAYERS
set low [[$tech findLayer $bottom_routing_layer] getRoutingLevel]
set high [[$tech findLayer [dict get $top_routing_layer $level]] getRoutingLevel]
set wrong {}
if { [$block getMinRoutingLayer] != $low || [$block getMaxRoutingLayer] != $high } {
  lappend wrong "the flow routes on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], not $low to $high"
}
# Supply pins are left out: at the top they stand on the M8 and M9 mesh.
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level_of_pin [[$box getTechLayer] getRoutingLevel]
      if { $level_of_pin < $low || $level_of_pin > $high } {
        lappend wrong "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
item layers [expr {$wrong == {}}] [expr {$wrong == {} \
  ? "signal routing and pins on $bottom_routing_layer to [dict get $top_routing_layer $level]" : [first_few $wrong]}]

# SCAN CHAINS
# A chain is followed from its scan_in port through buffers and inverters to
# the SI of a scan flop, on from that flop's output, and through a hardened
# partition from its scan_in pin to the scan_out pin of the same index.
proc is_repeater { master } {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]]
}

proc is_flop { master } {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The scan loads of a net: SI pins, partition scan_in pins and scan_out
# ports, found through repeaters.
proc scan_loads { net } {
  set found {}
  set waiting [list $net]
  set visited {}
  while { $waiting != {} } {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    if { [dict exists $visited [$net getName]] } {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if { [$master isBlock] && [string match scan_in* $pin] } {
        lappend found [list block $iterm]
      } elseif { $pin == "SI" } {
        lappend found [list flop $inst]
      } elseif { [is_repeater $master] && [output_net $inst] != "NULL" } {
        lappend waiting [output_net $inst]
      }
    }
  }
  return $found
}

set chained [dict create]
set chain_lengths {}
set broken {}
set chain_count 0
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    lappend scan_inputs [list $index $bterm]
  }
}
foreach scan_input [lsort -integer -index 0 $scan_inputs] {
  lassign $scan_input index bterm
  incr chain_count
  set net [$bterm getNet]
  set length 0
  set through {}
  while { 1 } {
    if { $net == "NULL" } {
      lappend broken "chain $index stops after $length flops: an unconnected output"
      break
    }
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      lappend broken "chain $index splits or stops after $length flops on net [$net getName] ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind thing
    if { $kind == "port" } {
      if { [$thing getName] != "scan_out\[$index\]" } {
        lappend broken "chain $index ends at [$thing getName]"
      } elseif { $length == 0 && $through == {} } {
        lappend broken "chain $index holds no flop"
      } else {
        lappend chain_lengths $length
      }
      break
    } elseif { $kind == "flop" } {
      if { [dict exists $chained [$thing getName]] } {
        lappend broken "chain $index returns to [$thing getName]"
        break
      }
      dict set chained [$thing getName] $index
      incr length
      set net [output_net $thing]
    } else {
      set pin [[$thing getMTerm] getName]
      set partition [$thing getInst]
      regsub {^scan_in} $pin scan_out exit_pin
      lappend through "[$partition getName]/$pin"
      set exit_term [$partition findITerm $exit_pin]
      set net [expr {$exit_term == "NULL" ? "NULL" : [$exit_term getNet]}]
    }
  }
}
set planned_chains [dict get $own_chains $level]
if { $level == "ccu_top" } {
  set planned_chains [expr {$planned_chains + 5 * 8}]
}
if { $chain_count != $planned_chains } {
  lappend broken "$chain_count scan_in ports, not $planned_chains"
}
set lengths [expr {$chain_lengths == {} ? "none" : "[tcl::mathfunc::min {*}$chain_lengths] to [tcl::mathfunc::max {*}$chain_lengths] flops"}]
item chains [expr {$broken == {}}] [expr {$broken == {} \
  ? "$chain_count chains from scan_in to scan_out, [llength $chain_lengths] traced, own chains $lengths" \
  : [first_few $broken]}]

set loose {}
set flop_count 0
foreach inst $cells {
  if { [is_flop [$inst getMaster]] } {
    incr flop_count
    if { ![dict exists $chained [$inst getName]] } {
      lappend loose "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
}
item flops [expr {$loose == {} && $flop_count > 0}] [expr {$loose == {} \
  ? "$flop_count of $flop_count flops on a chain" \
  : "[llength $loose] of $flop_count flops on no chain: [first_few $loose]"}]

# SCAN ENABLE
# Every scan flop and clock gate takes SE from scan_enable, through
# repeaters at most.
proc driven_by_port { iterm port_name } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == $port_name } {
        return 1
      }
    }
    set driver NULL
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver == "NULL" || ![is_repeater [$driver getMaster]] } {
      return 0
    }
    set net NULL
    foreach input [$driver getITerms] {
      if { [$input isInputSignal] } {
        set net [$input getNet]
      }
    }
  }
  return 0
}

set unheld {}
set enabled 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] && [$master findMTerm scan_enable] != "NULL" } {
    set iterm [$inst findITerm scan_enable]
  } elseif { [regexp {^(SDF|ICG)} $name] } {
    set iterm [$inst findITerm SE]
  } else {
    continue
  }
  incr enabled
  if { $iterm == "NULL" || ![driven_by_port $iterm scan_enable] } {
    lappend unheld "[$inst getName] ($name)"
  }
}
item scan_enable [expr {$unheld == {} && $enabled > 0}] [expr {$unheld == {} \
  ? "$enabled scan flops, clock gates and partitions take scan_enable" \
  : "[llength $unheld] of $enabled take SE from elsewhere: [first_few $unheld]"}]

puts [expr {$failures == 0 ? "FLOORPLAN $level PASS" : "FLOORPLAN $level FAIL ($failures items)"}]
exit [expr {$failures == 0 ? 0 : 1}]
