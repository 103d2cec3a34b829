namespace eval spef_boundary {}

# Reads the header and the nets of a SPEF file, with every name-map index
# written out. keep is "ports" for the nets that reach a port, or a list of
# instances for the nets that reach a pin of one of them. A net is kept as
# {conn caps resistors}, values in fF and kOhm.
proc spef_boundary::read_file { path keep } {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel

  set header [dict create divider / delimiter : c_unit 1e3 r_unit 1e-3]
  set names [dict create]
  set nets [dict create]
  set section header
  set wanted 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set first [lindex $words 0]
    switch -- $first {
      "" { continue }
      *DIVIDER { dict set header divider [lindex $words 1]; continue }
      *DELIMITER { dict set header delimiter [lindex $words 1]; continue }
      *C_UNIT { dict set header c_unit [unit [lindex $words 1] [lindex $words 2]]; continue }
      *R_UNIT { dict set header r_unit [unit [lindex $words 1] [lindex $words 2]]; continue }
      *NAME_MAP { set section names; continue }
      *PORTS { set section ports; continue }
      *D_NET {
        set section conn
        set net [expand $names [lindex $words 1]]
        set conn {}
        set caps {}
        set resistors {}
        set wanted 0
        continue
      }
      *CONN { set section conn; continue }
      *CAP { set section cap; continue }
      *RES { set section res; continue }
      *END {
        if { $wanted } {
          dict set nets $net [list $conn $caps $resistors]
        }
        set section none
        continue
      }
    }
    switch -- $section {
      names {
        if { [regexp {^\*(\d+)$} $first -> index] } {
          dict set names $index [lindex $words 1]
        }
      }
      conn {
        if { $first ni {*P *I} } {
          continue
        }
        set pin [expand $names [lindex $words 1]]
        lappend conn [list $first $pin [lindex $words 2] [lrange $words 3 end]]
        if { $keep eq "ports" } {
          if { $first eq "*P" } { set wanted 1 }
        } elseif { $first eq "*I" && [lindex [split_node $header $pin] 0] in $keep } {
          set wanted 1
        }
      }
      cap {
        if { $wanted } {
          set value [expr {[lindex $words end] * [dict get $header c_unit]}]
          lappend caps [list [lmap word [lrange $words 1 end-1] { expand $names $word }] $value]
        }
      }
      res {
        if { $wanted } {
          set value [expr {[lindex $words end] * [dict get $header r_unit]}]
          lappend resistors [list [lmap word [lrange $words 1 end-1] { expand $names $word }] $value]
        }
      }
    }
  }
  return [list $header $nets]
}

proc spef_boundary::unit { value name } {
  return [expr {$value * [dict get {FF 1.0 PF 1e3 OHM 1e-3 KOHM 1.0} [string toupper $name]]}]
}

proc spef_boundary::expand { names word } {
  if { [regexp {^\*(\d+)(.*)$} $word -> index rest] && [dict exists $names $index] } {
    return "[dict get $names $index]$rest"
  }
  return $word
}

# Splits a node into its owner and suffix at the file's delimiter.
proc spef_boundary::split_node { header node } {
  set at [string last [dict get $header delimiter] $node]
  if { $at < 0 } {
    return [list $node ""]
  }
  return [list [string range $node 0 [expr {$at - 1}]] [string range $node [expr {$at + 1}] end]]
}

# A name from a file with another divider, written with the slash.
proc spef_boundary::plain { header name } {
  set divider [dict get $header divider]
  if { $divider eq "/" } {
    return $name
  }
  return [string map [list / \\/ $divider /] $name]
}

proc spef_boundary::find { parents_name member } {
  upvar $parents_name parents
  while { [dict get $parents $member] ne $member } {
    set member [dict get $parents $member]
  }
  return $member
}

proc spef_boundary::union { parents_name first second } {
  upvar $parents_name parents
  foreach member [list $first $second] {
    if { ![dict exists $parents $member] } {
      dict set parents $member $member
    }
  }
  dict set parents [find parents $first] [find parents $second]
}

# Writes one SPEF with every net that crosses a partition boundary, both sides
# joined at the partition pin, and returns the numbers of nets written,
# joints made and nets that pass through a partition.
# instances: {instance spef_file ...} for the partitions.
proc spef_boundary::write { top_file instances output } {
  set files [dict create]
  foreach {instance file} $instances {
    dict set files $instance $file
  }
  lassign [read_file $top_file [dict keys $files]] top_header top_nets
  set parsed [dict create]
  foreach file [lsort -unique [dict values $files]] {
    dict set parsed $file [read_file $file ports]
  }

  # PORT NETS
  # The key is the port's name without escapes, since the two files may
  # escape a bus bit differently.
  set port_nets [dict create]
  dict for {file content} $parsed {
    dict for {name net} [lindex $content 1] {
      foreach entry [lindex $net 0] {
        lassign $entry kind pin
        if { $kind eq "*P" } {
          dict set port_nets $file [string map {\\ ""} $pin] $name
        }
      }
    }
  }

  # GROUPS OF JOINED NETS
  set parents [dict create]
  dict for {name net} $top_nets {
    foreach entry [lindex $net 0] {
      lassign $entry kind pin
      lassign [split_node $top_header $pin] owner port
      set port [string map {\\ ""} $port]
      if { $kind eq "*I" && [dict exists $files $owner] && [dict exists $port_nets [dict get $files $owner] $port] } {
        union parents [list top $name] [list $owner [dict get $port_nets [dict get $files $owner] $port]]
      }
    }
  }
  set groups [dict create]
  foreach member [dict keys $parents] {
    dict lappend groups [find parents $member] $member
  }

  # JOINED NETS
  set channel [open $output w]
  puts $channel "*SPEF \"IEEE 1481-1998\""
  puts $channel "*DESIGN \"boundary\""
  puts $channel "*DATE \"[clock format [clock seconds]]\""
  puts $channel "*VENDOR \"Pinfish-CCU\""
  puts $channel "*PROGRAM \"spef_boundary.tcl\""
  puts $channel "*VERSION \"1\""
  puts $channel "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
  puts $channel "*DIVIDER /"
  puts $channel "*DELIMITER :"
  puts $channel "*BUS_DELIMITER \[ \]"
  puts $channel "*T_UNIT 1 PS"
  puts $channel "*C_UNIT 1 FF"
  puts $channel "*R_UNIT 1 KOHM"
  puts $channel "*L_UNIT 1 HENRY"
  set written 0
  set joints 0
  set feedthroughs 0
  dict for {root members} $groups {
    set conn {}
    set caps {}
    set resistors {}
    set driven 0
    set nodes [dict create]
    # The timer looks a driver's parasitics up under the top net, wherever
    # the driver sits.
    set top_members [lsort [lmap member $members { expr {[lindex $member 0] eq "top" ? [lindex $member 1] : [continue]} }]]
    set merged [plain $top_header [lindex $top_members 0]]
    if { [llength $top_members] > 1 } {
      incr feedthroughs
    }
    foreach member $members {
      lassign $member owner name
      if { $owner eq "top" } {
        set header $top_header
        set net [dict get $top_nets $name]
        set prefix ""
      } else {
        lassign [dict get $parsed [dict get $files $owner]] header partition_nets
        set net [dict get $partition_nets $name]
        set prefix $owner/
      }
      lassign $net net_conn net_caps net_resistors

      # Leaf pins keep their names under the instance. Partition pins and
      # partition ports meet in one internal node.
      set pins [dict create]
      foreach entry $net_conn {
        lassign $entry kind pin direction rest
        lassign [split_node $header $pin] pin_owner pin_name
        if { $owner eq "top" && $kind eq "*I" && [dict exists $files $pin_owner] } {
          dict set pins $pin [list joint $pin_owner [string map {\\ ""} $pin_name]]
          continue
        }
        if { $owner ne "top" && $kind eq "*P" } {
          dict set pins $pin [list joint $owner [string map {\\ ""} $pin]]
          continue
        }
        if { $kind eq "*I" } {
          set full "$prefix[plain $header $pin_owner]:$pin_name"
        } else {
          set full [plain $header $pin]
        }
        dict set pins $pin [list pin $full]
        lappend conn [list $kind $full $direction {*}$rest]
        if { ($kind eq "*I" && $direction eq "O") || ($kind eq "*P" && $direction eq "I") } {
          set driven 1
        }
      }

      foreach {kind entries} [list cap $net_caps res $net_resistors] {
        foreach entry $entries {
          lassign $entry fields value
          set mapped {}
          foreach node $fields {
            if { [dict exists $pins $node] && [lindex [dict get $pins $node] 0] eq "pin" } {
              lappend mapped [lindex [dict get $pins $node] 1]
              continue
            }
            if { [dict exists $pins $node] } {
              set key [dict get $pins $node]
            } else {
              lassign [split_node $header $node] node_owner suffix
              if { $node_owner ne $name } {
                # A coupling capacitor's far node is grounded, as the
                # reader does when coupling is not kept.
                continue
              }
              set key [list $member $suffix]
            }
            if { ![dict exists $nodes $key] } {
              dict set nodes $key [expr {[dict size $nodes] + 1}]
            }
            lappend mapped "@[dict get $nodes $key]"
          }
          if { $kind eq "cap" && [llength $mapped] >= 1 } {
            lappend caps [list [lindex $mapped 0] $value]
          } elseif { $kind eq "res" && [llength $mapped] == 2 } {
            lappend resistors [list {*}$mapped $value]
          }
        }
      }
    }
    if { !$driven } {
      continue
    }
    dict for {key id} $nodes {
      if { [lindex $key 0] eq "joint" } {
        incr joints
      }
    }

    set total 0.0
    foreach cap $caps {
      set total [expr {$total + [lindex $cap 1]}]
    }
    puts $channel "\n*D_NET $merged [format %.6g $total]"
    puts $channel "*CONN"
    foreach entry $conn {
      puts $channel [join $entry]
    }
    puts $channel "*CAP"
    set index 0
    foreach cap $caps {
      lassign $cap node value
      puts $channel "[incr index] [string map [list @ $merged:] $node] [format %.6g $value]"
    }
    puts $channel "*RES"
    set index 0
    foreach resistor $resistors {
      lassign $resistor from to value
      puts $channel "[incr index] [string map [list @ $merged:] $from] [string map [list @ $merged:] $to] [format %.6g $value]"
    }
    puts $channel "*END"
    incr written
  }
  close $channel
  return [list $written $joints $feedthroughs]
}
