# SPARE OUTPUT CHAIN
# A kit gate's inputs reach M2 through their tie net's routing, but an
# output with no load is left on M1 by the router, and a metal-only change
# to the gate would then need a new V1 cut. Each kit gate's output therefore
# drives one tied input of the next member of its kit, in the order below,
# and the last gate drives the kit flop's D. The chain is an ordinary net,
# so the router brings both pins up through V1 to M2 under the deck's rules.
# Every value on it is a constant (the first gate's inputs are tied low), so
# the kit stays inert; a change cuts the chain's M2 where it needs the gate.
# Special-wire stubs drawn for this purpose broke the deck's M2
# corner-to-corner spacing (rule M2.S.6) at 35 quadrant and 52 central
# outputs (R19), which routed nets do not.
#
# Run before global routing, so that the chain nets get guides. A kit
# whose outputs are already chained is left as it is.
set spare_chain_order {nand2 nor2 inv aoi22 oai22 xor2 ao22 flop}

proc chain_spare_outputs {} {
  set block [ord::get_db_block]
  set kits [dict create]
  foreach inst [$block getInsts] {
    if { [regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> kit function] } {
      dict set kits $kit $function $inst
    }
  }
  set chained 0
  set broken {}
  dict for {kit members} $kits {
    set order {}
    foreach function $::spare_chain_order {
      if { [dict exists $members $function] } { lappend order [dict get $members $function] }
    }
    if { [llength $order] != [llength $::spare_chain_order] || ![dict exists $members tie] } {
      lappend broken spare_$kit
      continue
    }
    set tie_net [[[dict get $members tie] findITerm L] getNet]
    foreach gate [lrange $order 0 end-1] next [lrange $order 1 end] {
      set output {}
      foreach term [$gate getITerms] {
        if { [$term isOutputSignal] } { set output $term }
      }
      if { [$output getNet] != "NULL" } { continue }
      # The next member's first input on the tie net (the flop's D).
      set input {}
      foreach term [$next getITerms] {
        if { ![$term isInputSignal] || [$term getNet] != $tie_net } { continue }
        if { [$next getName] == "spare_${kit}_flop" && [[$term getMTerm] getName] != "D" } { continue }
        set input $term
        break
      }
      if { $input == {} } {
        lappend broken [$next getName]
        continue
      }
      set net [odb::dbNet_create $block [$gate getName]_chain]
      # Kit gates are dont_touch, which bars any new connection.
      foreach inst [list $gate $next] {
        set held($inst) [$inst isDoNotTouch]
        $inst setDoNotTouch 0
      }
      $input disconnect
      $output connect $net
      $input connect $net
      foreach inst [list $gate $next] {
        $inst setDoNotTouch $held($inst)
      }
      $net setDoNotTouch 1
      incr chained
    }
  }
  puts "SPARES [$block getName]: $chained kit outputs chained to the next member's input in [dict size $kits] kits"
  if { $broken != {} } {
    puts "SPARES [$block getName]: no chain at [join [lrange $broken 0 4] {, }] ([llength $broken])"
  }
}
