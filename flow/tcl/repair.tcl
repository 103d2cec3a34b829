# Hold repair runs with the scan enable free, so that the shift paths into
# the SI pins get their delay too, and with the HB delay cells, which the
# pin-crowding rule bars elsewhere: one of them replaces three or four
# buffers. The functional constraints give scan_enable no input delay, so
# its own paths to the SE pins are not timed here. The closing stage times
# and repairs them.
proc repair_hold { margin } {
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  unset_case_analysis [get_ports scan_enable]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent 40
  set_dont_use $delay_cells
  set_case_analysis 0 [get_ports scan_enable]
}

# Routed hold came out 14 ps below the global-route estimate in the quadrant
# (R05), and flat timing reads hold inside a partition up to 6 ps worse than
# the partition alone does. The repair margins cover those gaps. Two kinds
# of endpoint lost more and get extra hold uncertainty while hold is
# repaired: the SRAM inputs, whose delay cells crowd at the macro pins and
# moved in legalization (a quadrant data macro input went from 22 ps at
# global routing to 7.8 ps after it and -5.1 ps routed, R08), and on the top
# the registers clocked from a far group, whose clock runs over long channel
# wires that moved up to 39 ps from the estimate (R07). A 40 ps margin over
# the whole top would have touched some 3,000 endpoints. The top's registers
# that take a scan_in port straight through its buffer missed hold by 4.2 ps
# at FF after routing (R10), the input's minimum delay being zero at the
# tree's mean, and get the far groups' margin. A partition's timing view
# gives its hold checks without the 5% derate on its own tree, which flat
# timing applies: inputs of quadrant 0 read 15 ps worse at SS in flat timing
# than in the top's own run (R09), so the partitions' clock pins take 20 ps
# more while the top repairs hold.
proc hold_uncertainty { purpose } {
  set extra_pins {}
  set partition_pins {}
  set top [expr {$::level == "ccu_top"}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { !$top && [$master isBlock] } {
      lappend extra_pins [get_pins [$inst getName]/clk]
    } elseif { $top && [$master isBlock] } {
      lappend partition_pins [get_pins [$inst getName]/clk]
    } elseif { $top && [string match SDF* [$master getName]] } {
      set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
      if { $driver != "NULL" && [string match clkbuf_far_group_* [[$driver getInst] getName]] } {
        lappend extra_pins [get_pins [$inst getName]/CLK]
      }
    }
  }
  if { $top } {
    foreach port [[ord::get_db_block] getBTerms] {
      if { ![string match scan_in* [$port getName]] } { continue }
      set pending [list [$port getNet]]
      while { $pending != {} } {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach term [$net getITerms] {
          if { [$term getIoType] != "INPUT" } { continue }
          set inst [$term getInst]
          set master [[$inst getMaster] getName]
          if { [regexp {^(BUF|HB)} $master] } {
            lappend pending [[$inst findITerm Y] getNet]
          } elseif { [string match SDF* $master] } {
            lappend extra_pins [get_pins [$inst getName]/CLK]
          }
        }
      }
    }
  }
  set repair [expr {$purpose == "repair"}]
  if { $repair } {
    puts "HOLD $::level: [llength $extra_pins] clock pins with extra hold uncertainty in repair"
  }
  if { $extra_pins != {} } {
    set_clock_uncertainty -hold [expr {!$repair ? 8 : $top ? 33 : 28}] $extra_pins
  }
  if { $partition_pins != {} } {
    set_clock_uncertainty -hold [expr {$repair ? 28 : 8}] $partition_pins
  }
}
