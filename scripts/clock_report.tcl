source [file join [file dirname [info script]] timing_setup.tcl]

# A clock pin's arrival is the propagated one even on an ideal clock, so an
# ideal run would report the unbuffered net's delay as insertion.
if { $clocks ne "propagated" } {
  stop "clocks are $clocks: insertion delay needs propagated clocks"
}

proc owner { name } {
  foreach instance [dict keys $::partitions] {
    if { [string equal -length [string length $instance/] $instance/ $name] } {
      return $instance
    }
  }
  return top
}

proc passes { instance } {
  return [expr {[get_property $instance is_buffer] || [get_property $instance is_inverter]}]
}

proc edges_of { vertex direction } {
  set found {}
  set edges [$vertex ${direction}_edge_iterator]
  while { [$edges has_next] } {
    lappend found [$edges next]
  }
  $edges finish
  return $found
}

# Pins met from a register input back to its driver, through buffers and
# inverters.
proc back_through_buffers { pin } {
  set met {}
  while { 1 } {
    set driver ""
    foreach edge [edges_of [lindex [$pin vertices] 0] in] {
      if { [$edge role] eq "wire" } {
        set driver [$edge from_pin]
      }
    }
    if { $driver eq "" } {
      return $met
    }
    lappend met $driver
    if { [$driver is_top_level_port] || ![passes [$driver instance]] } {
      return $met
    }
    set pin ""
    foreach edge [edges_of [lindex [$driver vertices] 0] in] {
      if { [$edge role] eq "combinational" } {
        set pin [$edge from_pin]
      }
    }
    if { $pin eq "" } {
      return $met
    }
    lappend met $pin
  }
}

# Pins met from a register output to its loads, through buffers and inverters.
proc forward_through_buffers { pin } {
  set met {}
  set queue [list $pin]
  while { [llength $queue] } {
    set queue [lassign $queue pin]
    foreach vertex [$pin vertices] {
      foreach edge [edges_of $vertex out] {
        if { [$edge role] ne "wire" } {
          continue
        }
        set load [$edge to_pin]
        lappend met $load
        if { [$load is_top_level_port] || ![passes [$load instance]] } {
          continue
        }
        foreach arc [edges_of [lindex [$load vertices] 0] out] {
          if { [$arc role] eq "combinational" } {
            lappend queue [$arc to_pin]
          }
        }
      }
    }
  }
  return $met
}

# LATENCY
# A pin's latency is midway between its early and late arrival of the rising
# edge, as the port budgets take it. Every register of the design is
# rising-edge.
proc latency { pin } {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

set groups [dict create]
set registers [dict create]
set memories 0
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  set name [get_full_name $pin]
  set cell [get_property $instance ref_name]
  if { [string match fakeram* $cell] } {
    continue
  }
  # A hardened block's clock pin, in a run of the top with its Liberty view
  if { $cell in $blocks } {
    dict set latencies $name [latency $pin]
    dict lappend groups block $name
    continue
  }
  if { abs([get_property $pin arrival_max_rise]) > 1e9 } {
    incr unclocked
    continue
  }
  dict set registers $instance $name
  dict set latencies $name [latency $pin]
  dict lappend groups all $name
  if { $level eq "flat" } {
    dict lappend groups [owner $name] $name
  }
}
foreach instance [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*" *] {
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if { [sta::is_clock $pin] } {
      set name [get_full_name $pin]
      dict set latencies $name [latency $pin]
      dict lappend groups [expr {$level eq "flat" ? "sram:[owner $name]" : "sram"}] $name
      incr memories
    }
  }
}
if { ![dict exists $groups all] } {
  stop "no register clock pin is found"
}
puts "REGISTERS $level $mode $corner: [dict size $registers] registers, $memories SRAM clock pins, $unclocked register clock pins without a clock ([elapsed])"

# PORT REGISTERS
# A register is at a port when its data input is driven from the port, or
# its output drives the port, through buffers and inverters alone. Flat, the
# partition pins count too: the partition's own registers there, and the
# top's registers that face them (links).
dict for {instance clock_name} $registers {
  set home [owner $clock_name]
  set met {}
  foreach pin [get_pins -of_objects $instance] {
    set direction [get_property $pin direction]
    if { $direction eq "input" && ![sta::is_clock $pin] && [sta::pin_sim_logic_value $pin] ni {0 1} } {
      lappend met {*}[back_through_buffers $pin]
    } elseif { $direction eq "output" } {
      lappend met {*}[forward_through_buffers $pin]
    }
  }
  set at_port 0
  set faced {}
  foreach pin $met {
    if { [$pin is_top_level_port] } {
      set at_port 1
    } elseif { [set other [owner [get_full_name $pin]]] ne $home && $other ni $faced } {
      lappend faced $other
    }
  }
  if { $at_port } {
    dict lappend groups ports $clock_name
  }
  foreach other $faced {
    if { $home eq "top" } {
      dict lappend groups links:$other $clock_name
    } else {
      dict lappend groups pins:$home $clock_name
    }
  }
}

# REPORT
proc summary { names } {
  set values [lmap name $names { dict get $::latencies $name }]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set apart [tcl::mathfunc::max {*}[lmap value $values { expr {abs($value - $mean)} }]]
  return [list [llength $values] $low $high $mean [expr {$high - $low}] $apart \
    [lindex $names [lsearch -exact $values $low]] [lindex $names [lsearch -exact $values $high]]]
}

puts "CLOCK level mode corner group pins min max mean skew from_mean (ps) earliest latest"
set order {}
foreach group [concat {all ports top} [lsort [dict keys $groups]]] {
  if { [dict exists $groups $group] && $group ni $order } {
    lappend order $group
  }
}
foreach group $order {
  lassign [summary [dict get $groups $group]] count low high mean skew apart earliest latest
  dict set means $group $mean
  dict set ranges $group [list $low $high]
  puts [format "CLOCK %s %s %s %s %d %.1f %.1f %.1f %.1f %.1f %s %s" $level $mode $corner $group $count $low $high $mean $skew $apart $earliest $latest]
}

# Each partition's registers, its pin registers and its SRAMs against the
# top's registers and the links that face it, as mean offset and the widest
# pair. In a run of the top alone, the blocks' clock pins against its own
# registers.
set pairs [list block all sram all]
foreach instance [dict keys $partitions] {
  lappend pairs $instance top pins:$instance links:$instance sram:$instance $instance
}
puts "VERSUS level mode corner group against mean_offset widest_pair (ps)"
foreach {group against} $pairs {
  if { ![dict exists $groups $group] || ![dict exists $groups $against] } {
    continue
  }
  lassign [dict get $ranges $group] low high
  lassign [dict get $ranges $against] against_low against_high
  puts [format "VERSUS %s %s %s %s %s %+.1f %.1f" $level $mode $corner $group $against \
    [expr {[dict get $means $group] - [dict get $means $against]}] \
    [expr {max($high - $against_low, $against_high - $low)}]]
}
puts "DONE $level $mode $corner ([elapsed])"
