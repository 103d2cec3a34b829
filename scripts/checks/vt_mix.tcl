if { ![info exists ::env(LEVEL)] } {
  puts "FAIL vt_mix: LEVEL is not set"
  exit 1
}
set level $::env(LEVEL)
set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/flow/$level/final.odb"}]
set slvt_limit 35.0

proc verdict { passed text } {
  puts "[expr {$passed ? "PASS" : "FAIL"}] vt_mix: $text"
  exit [expr {!$passed}]
}

# DATABASE
if { ![file exists $db_file] } {
  verdict 0 "$db_file does not exist"
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if { [$block getName] != $level } {
  verdict 0 "$db_file holds [$block getName], not $level"
}

# STANDARD CELLS
# Taps, fill and decap are CORE WELLTAP and CORE SPACER in the kit's LEF, and
# macros and hardened partitions are blocks, so none of them counts.
set cells 0
set cell_area 0.0
set slvt 0
set slvt_area 0.0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || ![string match CORE* [$master getType]] \
         || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if { ![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavour] } {
    lappend unknown $name
  } elseif { $flavour == "SL" } {
    incr slvt
    set slvt_area [expr {$slvt_area + $area}]
  }
}

# SHARE
if { $cells == 0 } {
  verdict 0 "$db_file holds no standard cells"
}
if { $unknown != {} } {
  set unknown [lsort -unique $unknown]
  verdict 0 "[llength $unknown] masters of no known ASAP7 threshold flavour: [join [lrange $unknown 0 4] {, }]"
}
set share [expr {100.0 * $slvt / $cells}]
verdict [expr {$share <= $slvt_limit}] [format "%d of %d standard cells in %s are SLVT, %.2f%% by count (at most %.0f%%) and %.2f%% of %.1f um2 by area" \
  $slvt $cells $level $share $slvt_limit [expr {100.0 * $slvt_area / $cell_area}] $cell_area]
