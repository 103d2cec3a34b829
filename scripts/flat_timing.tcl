source [file join [file dirname [info script]] timing_setup.tcl]

set path_count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 10}]
set errors {}

# SLACK
foreach check {setup hold} side {max min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  if { abs($wns) > 1e20 } {
    lappend errors "no constrained $check path"
    continue
  }
  dict set worst $check $wns
  dict set total $check $tns
  # Rounded down, so that a slack just below zero never reads as 0.0
  puts [format "FLAT %s %s %s %+.1f %.1f" $mode $corner $check [expr {floor($wns * 10) / 10}] [expr {floor($tns * 10) / 10}]]
}
puts "TIMED $mode $corner ([elapsed])"

# BOUNDARY SPLIT
# Each endpoint counts once, in the class of its worst path: inside one
# partition, crossing a partition boundary, or top only. Clock pins ahead of
# the startpoint are not counted.
proc owner { name } {
  foreach instance [dict keys $::partitions] {
    if { [string equal -length [string length $instance/] $instance/ $name] } {
      return $instance
    }
  }
  return top
}

set check [expr {[string match S* $corner] ? "setup" : "hold"}]
set side [dict get {setup max hold min} $check]
if { [dict exists $worst $check] } {
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
  set seen [dict create]
  set classes [dict create]
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    if { [dict exists $seen $endpoint] } {
      continue
    }
    dict set seen $endpoint 1
    set start [get_full_name [get_property $end startpoint]]
    set path_pins [lmap pin [[$end path] pins] { get_full_name $pin }]
    set first [lsearch -exact $path_pins $start]
    set last [lsearch -exact $path_pins $endpoint]
    if { $first < 0 || $last < 0 } {
      lappend errors "$start and $endpoint are not both on their path"
      break
    }
    set owners {}
    foreach pin [lrange $path_pins [expr {min($first, $last)}] [expr {max($first, $last)}]] {
      set name [owner $pin]
      if { $name ni $owners } {
        lappend owners $name
      }
    }
    if { [llength $owners] == 1 } {
      set class_names [expr {$owners eq "top" ? "top" : [list inside inside:$owners]}]
    } else {
      set class_names [list crossing {*}[lmap name $owners { expr {$name eq "top" ? [continue] : "crossing:$name"} }]]
    }
    set slack [get_property $end slack]
    foreach name $class_names {
      if { ![dict exists $classes $name] } {
        dict set classes $name [dict create endpoints 0 class_worst 1e30 class_total 0.0 paths {}]
      }
      dict with classes $name {
        incr endpoints
        set class_worst [expr {min($class_worst, $slack)}]
        set class_total [expr {$class_total + min($slack, 0.0)}]
        if { [llength $paths] < $path_count } {
          lappend paths [list $slack $start $endpoint]
        }
      }
    }
  }

  set split_total 0.0
  set split_worst 1e30
  foreach name [lsort [dict keys $classes]] {
    dict with classes $name {
      puts [format "SPLIT %s %s %s %s %d %+.1f %.1f" $mode $corner $check $name $endpoints \
        [expr {floor($class_worst * 10) / 10}] [expr {floor($class_total * 10) / 10}]]
      if { $name in {inside crossing top} } {
        set split_total [expr {$split_total + $class_total}]
        set split_worst [expr {min($split_worst, $class_worst)}]
      }
    }
  }
  if { abs($split_total - [dict get $total $check]) > 0.05 + 1e-4 * abs($split_total) || abs($split_worst - [dict get $worst $check]) > 0.05 } {
    lappend errors [format "the split gives WNS %.2f and TNS %.2f against %.2f and %.2f" \
      $split_worst $split_total [dict get $worst $check] [dict get $total $check]]
  }

  # WORST PATHS
  set report $work/paths_$check.rpt
  close [open $report w]
  foreach name {inside crossing top} {
    if { ![dict exists $classes $name] } {
      continue
    }
    foreach path [dict get $classes $name paths] {
      lassign $path slack start endpoint
      puts [format "PATH %s %s %s %s %+.1f %s -> %s" $mode $corner $check $name $slack $start $endpoint]
    }
    lassign [lindex [dict get $classes $name paths] 0] slack start endpoint
    set channel [open $report a]
    puts $channel "WORST PATH $name"
    close $channel
    report_checks -path_delay $side -from [sta::find_pin $start] -to [sta::find_pin $endpoint] \
      -format full_clock_expanded -fields {cap slew fanout} -digits 1 >> $report
  }
  puts "SPLIT $mode $corner $check: [dict size $seen] endpoints, worst paths in $report ([elapsed])"
}

foreach message $errors {
  puts "ERROR $message"
}
exit [expr {[llength $errors] > 0}]
