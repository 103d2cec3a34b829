read_db $::env(DB)
set block [ord::get_db_block]

# Westmost macro of the largest master: its orientation is always checked.
set chosen NULL
set largest 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if { $area > $largest || ($area == $largest && [[$inst getBBox] xMin] < [[$chosen getBBox] xMin]) } {
    set chosen $inst
    set largest $area
  }
}
if { $chosen == "NULL" } {
  puts "no macro in $::env(DB)"
  exit 1
}

set orient [expr {[$chosen getOrient] == "R0" ? "MY" : "R0"}]
puts "ROTATED [$chosen getName] from [$chosen getOrient] to $orient"
set status [$chosen getPlacementStatus]
$chosen setPlacementStatus PLACED
$chosen setOrient $orient
$chosen setPlacementStatus $status
write_db $::env(BROKEN)
