# The registers on port paths: forward from the inputs and back from the
# outputs through logic, stopping at registers, clock gates and macros.
proc port_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  set pending {}
  foreach port [$block getBTerms] {
    if { [$port getIoType] == "INPUT" && [$port getName] ni {clk scan_enable} } {
      lappend pending [$port getNet]
    }
  }
  set seen [dict create]
  while { $pending != {} } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if { $net == "NULL" || [dict exists $seen $net] || [$net getSigType] == "CLOCK" } { continue }
    dict set seen $net 1
    foreach term [$net getITerms] {
      if { [$term getIoType] != "INPUT" } { continue }
      set inst [$term getInst]
      set master [$inst getMaster]
      if { [string match SDF* [$master getName]] } {
        dict set registers $inst 1
      } elseif { ![$master isBlock] && ![string match ICG* [$master getName]] } {
        foreach output [$inst getITerms] {
          if { [$output getIoType] == "OUTPUT" } { lappend pending [$output getNet] }
        }
      }
    }
  }
  set pending {}
  foreach port [$block getBTerms] {
    if { [$port getIoType] == "OUTPUT" } { lappend pending [$port getNet] }
  }
  set seen [dict create]
  while { $pending != {} } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if { $net == "NULL" || [dict exists $seen $net] || [$net getSigType] == "CLOCK" } { continue }
    dict set seen $net 1
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } { continue }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [string match SDF* [$master getName]] } {
      dict set registers $inst 1
    } elseif { ![$master isBlock] && ![string match ICG* [$master getName]] } {
      foreach input [$inst getITerms] {
        if { [$input getIoType] == "INPUT" && [$input getSigType] == "SIGNAL" } { lappend pending [$input getNet] }
      }
    }
  }
  return [dict keys $registers]
}
