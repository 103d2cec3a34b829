# RETIRED: outside the build and CI.
# This script drew the spare kits' output stubs as special wires on the
# routed database of runs R19 and earlier. The layout since R20 routes each
# kit output as an ordinary net to the next kit member
# (flow/tcl/spare_chain.tcl), so it needs no stubs. The script is kept as it
# ran, from the detailed routing and ECO stages of commit a0d1ec2, where
# flow/tcl/detail_route.tcl and flow/tcl/eco.tcl sourced it from
# flow/tcl/spare_stubs.tcl. Nothing in this tree sources it now.
#
# SPARE OUTPUT STUBS
# A kit gate's inputs reach M2 through their tie net's routing, but its
# output has no load, so the router leaves it on M1. Every such output gets a
# net of its own with a V1 cut and a short M2 stub, so that a metal-only
# change to the gate needs no new cut below M2. The stubs are drawn as
# special wires, which the detailed router treats as fixed shapes. Drawn as
# ordinary wires of a single-pin net, 21 M2 shorts were left in the central
# partition after five router passes (R19). They are drawn just before
# detailed routing and again before an ECO reroute.
proc make_spare_stubs {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m1 [$tech findLayer M1]
  set m2 [$tech findLayer M2]
  set via [$tech findVia VIA12]
  set dbu [$block getDbUnitsPerMicron]

  # M2 tracks
  set track_grid [$block findTrackGrid $m2]
  set track_ys [$track_grid getGridY]

  # The via's M1 part reaches 11 nm above and below its centre. The stub is
  # 38 nm of M2 centred on the cut, just over the minimum area.
  set via_reach [expr {round(0.011 * $dbu)}]
  set stub_half [expr {round(0.019 * $dbu)}]
  set half_width [expr {round(0.009 * $dbu)}]

  set made 0
  set missed {}
  foreach inst [$block getInsts] {
    if { ![regexp {^spare_\d+_(\w+)$} [$inst getName] -> function] || $function in {flop tie} } { continue }
    foreach term [$inst getITerms] {
      if { ![$term isOutputSignal] } { continue }
      set name [$inst getName]_[[$term getMTerm] getName]

      # A stub net from an earlier stage is drawn again, since the cell may
      # have moved.
      set net [$term getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block $name]
        # Kit cells are dont_touch, which bars any new connection.
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $term connect $net
        $inst setDoNotTouch $held
      } elseif { [$net getName] != $name } {
        continue
      }
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      foreach special_wire [$net getSWires] {
        odb::dbSWire_destroy $special_wire
      }
      $net setSpecial

      # tallest M1 bar of the pin
      set cell_box [$inst getBBox]
      set orient [$inst getOrient]
      set best {}
      set best_height 0
      foreach mpin [[$term getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if { [$box getTechLayer] != $m1 } { continue }
          set x_min [$box xMin]
          set x_max [$box xMax]
          set y_min [$box yMin]
          set y_max [$box yMax]
          if { $orient in {MY R180} } {
            lassign [list [expr {[$cell_box getDX] - $x_max}] [expr {[$cell_box getDX] - $x_min}]] x_min x_max
          }
          if { $orient in {MX R180} } {
            lassign [list [expr {[$cell_box getDY] - $y_max}] [expr {[$cell_box getDY] - $y_min}]] y_min y_max
          }
          if { $y_max - $y_min > $best_height } {
            set best [list [expr {[$cell_box xMin] + $x_min}] [expr {[$cell_box yMin] + $y_min}] \
              [expr {[$cell_box xMin] + $x_max}] [expr {[$cell_box yMin] + $y_max}]]
            set best_height [expr {$y_max - $y_min}]
          }
        }
      }

      # cut on the track nearest the bar's middle
      lassign $best bar_x_min bar_y_min bar_x_max bar_y_max
      set x [expr {($bar_x_min + $bar_x_max) / 2}]
      set middle [expr {($bar_y_min + $bar_y_max) / 2}]
      set y {}
      foreach track_y $track_ys {
        if { $track_y - $via_reach < $bar_y_min || $track_y + $via_reach > $bar_y_max } { continue }
        if { $y == {} || abs($track_y - $middle) < abs($y - $middle) } {
          set y $track_y
        }
      }
      if { $y == {} } {
        lappend missed $name
        continue
      }

      set special_wire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $special_wire $via $x $y NONE
      odb::dbSBox_create $special_wire $m2 [expr {$x - $stub_half}] [expr {$y - $half_width}] \
        [expr {$x + $stub_half}] [expr {$y + $half_width}] NONE
      incr made
    }
  }
  puts "SPARES [$block getName]: $made output stubs on M2"
  if { $missed != {} } {
    puts "SPARES [$block getName]: no M2 track crosses the pin bar of [join [lrange $missed 0 4] {, }] ([llength $missed] pins)"
  }
}
