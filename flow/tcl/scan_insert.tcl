# Every DFFHQN becomes the SDFH of the same drive and Vt, keeping its name.
# OpenROAD's scan_replace crashes on ASAP7, so the swap is made in odb. SI is
# connected when the chains are stitched after global placement.
set db [ord::get_db]
set scan_enable [$block findNet scan_enable]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regsub {^DFFHQN(x[123])_} $master_name {SDFH\1_} scan_name] } {
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# The clock gates' test enable was tied low in synthesis.
set gates 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set test_enable [$inst findITerm SE]
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
  }
}

remove_idle_cells
puts "SCAN $level: $swapped flops swapped to SDFH, $gates clock-gate test enables on scan_enable"
