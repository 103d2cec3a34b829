estimate_parasitics -placement
report_cell_counts placed

# TIMING
# Func mode at SS, clocks still ideal.
puts "TIMING $level setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $out/place_paths.rpt
foreach path [find_timing_paths -path_delay max -group_path_count 5 -sort_by_slack] {
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] == "output" && [string first / [get_full_name $pin]] > 0 } {
      incr depth
    }
  }
  puts [format "PATH %s slack %.1f ps, depth %d: %s -> %s" $level [get_property $path slack] [expr {$depth - 1}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/place_drv.rpt

# AREA AND VT MIX
report_design_area
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } { continue }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } { incr slvt }
}
puts [format "VT %s: %d of %d cells SLVT (%.1f%%)" $level $slvt $cells [expr {100.0 * $slvt / $cells}]]

# SPARE REACH
# Distance from every placed cell to the farthest member of its nearest kit,
# searched over kits binned by 10 um around the cell.
set kits [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^(spare_\d+)_} [$inst getName] -> kit] } {
    set box [$inst getBBox]
    dict lappend kits $kit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set bin [expr {10 * $dbu}]
set kit_bins [dict create]
dict for {kit members} $kits {
  lassign [lindex $members 0] x y
  dict lappend kit_bins [list [expr {$x / $bin}] [expr {$y / $bin}]] $members
}
set worst 0.0
set far 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } { continue }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best 1e12
  for { set dx -3 } { $dx <= 3 } { incr dx } {
    for { set dy -3 } { $dy <= 3 } { incr dy } {
      set key [list [expr {$x / $bin + $dx}] [expr {$y / $bin + $dy}]]
      if { ![dict exists $kit_bins $key] } { continue }
      foreach members [dict get $kit_bins $key] {
        set reach 0.0
        foreach member $members {
          set reach [expr {max($reach, hypot([lindex $member 0] - $x, [lindex $member 1] - $y))}]
        }
        set best [expr {min($best, $reach)}]
      }
    }
  }
  set best [expr {$best / $dbu}]
  set worst [expr {max($worst, $best)}]
  if { $best > 20.0 } { incr far }
}
set kit_area 0.0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    set kit_area [expr {$kit_area + [inst_area $inst]}]
  }
}
puts [format "SPARES %s: farthest cell %.1f um from a whole kit, %d cells beyond 20 um; kits %.1f um2, %.2f%% of cell area" \
  $level $worst $far $kit_area [expr {100.0 * $kit_area / [lindex [report_cell_counts spares] 0]}]]

# SCAN CHAINS
# Each chain is walked from its scan_in port to its scan_out port, through
# buffers that repair put on the way. Every scan flop must be on one.
set chain_first [dict get {ccu_quadrant 0 ccu_central 0 ccu_top 40} $level]
set chain_count [dict get {ccu_quadrant 8 ccu_central 8 ccu_top 4} $level]
set chained_total 0
set broken 0
for { set port $chain_first } { $port < $chain_first + $chain_count } { incr port } {
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set length 0
  set ended 0
  while { !$ended } {
    set next {}
    set pending [list $net]
    while { $pending != {} && $next == {} } {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if { [llength [$net getBTerms]] > 0 && [string match scan_out* [[lindex [$net getBTerms] 0] getName]] } {
        set ended 1
        break
      }
      foreach term [$net getITerms] {
        set pin [[$term getMTerm] getName]
        set master [[[$term getInst] getMaster] getName]
        if { $pin == "SI" } {
          set next $term
        } elseif { $pin == "A" && [string match BUF* $master] } {
          lappend pending [[[$term getInst] findITerm Y] getNet]
        }
      }
    }
    if { $ended } { break }
    if { $next == {} } {
      incr broken
      break
    }
    incr length
    set net [[[$next getInst] findITerm QN] getNet]
  }
  puts "CHAIN $level $port: $length flops"
  incr chained_total $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } { incr scan_flops }
}
puts "CHAINS $level: $chained_total of $scan_flops scan flops on $chain_count chains, $broken broken"

# PICTURE
save_image -resolution [expr {[[$block getDieArea] dx] / $dbu / 1600.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} $out/place.png
