# Clock insertion delay and skew across the hierarchy

# Usage: LEVEL=dpdc_top CORNER=SS NETLIST=... SPEF=... PARTITIONS="u_chan0 ..." PARTITION_NETLIST=...
#   PARTITION_SPEF=... REPORT=... sta -no_init -exit scripts/checks/clock_tree.tcl
# INSERTION_LIMIT_PS and SKEW_LIMIT_PS replace the limits of 595 and 100 ps.

set check clock_tree
set mode func
source scripts/checks/flat_session.tcl

set insertion_limit [setting INSERTION_LIMIT_PS 595]
set skew_limit [setting SKEW_LIMIT_PS 100]
set limited_clocks [setting INSERTION_CLOCKS "clk_orx clk_dfe"]
set report_file [setting REPORT build/checks/$level/clock_tree_$corner.rpt]

# Collect the latency of every sink
# Sinks are the clock pins of flops, latches and macros; clock gates pass the clock on and are left out.
# A latency is the midpoint of the early and late arrival of the pin's active edge, counted from that
# edge at the clock source, with the SDC's driving cell ahead of the port as sign-off counts it.
set latencies {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set edge [expr {[regexp {^(SDFL|DFFL|DLL)} $cell] ? "fall" : "rise"}]
  foreach clock $clocks {
    set offset [expr {$edge eq "fall" ? [get_property $clock period] / 2.0 : 0.0}]
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    dict lappend latencies [get_property $clock name] [list [expr {($early + $late) / 2.0 - $offset}] \
      [get_full_name $pin]]
  }
}
puts "$check: [llength [all_registers -clock_pins]] register and macro clock pins,\
  [llength $unclocked] without a clock"
lassign [gated_register_counts] gated timed
puts "$check: $mode mode times $timed of $gated registers behind clock gates"

# Name the part of the hierarchy that a pin belongs to
proc part_of {pin_name} {
  set instance [lindex [split $pin_name /] 0]
  return [expr {$instance in $::partitions ? $instance : $::level}]
}

# Summarize each clock and judge it
set failures {}
foreach clock $limited_clocks {
  if {[get_clocks -quiet $clock] ne "" && ![dict exists $latencies $clock]} {
    lappend failures "$clock reaches no sink"
  }
}
if {![dict size $latencies]} {
  lappend failures "no sink has a clock"
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] sinks reached by no clock, such as [lrange $unclocked 0 2]"
}
if {$timed < $gated} {
  lappend failures "[expr {$gated - $timed}] registers behind clock gates reached by no clock edge"
}
set summary {}
set report [open $report_file w]
puts $report "Clock insertion delay and skew of $level across the hierarchy, corner $corner, $mode mode, times in ps"
puts $report "Written by scripts/checks/clock_tree.tcl from $netlist"
puts $report "Registers behind clock gates: $gated, timed in $mode mode: $timed"
puts $report ""
puts $report [format "%-8s %7s %8s %8s %8s %8s %10s %6s" clock sinks earliest mean latest skew "limit" result]
foreach clock [lsort [dict keys $latencies]] {
  set sinks [lsort -real -index 0 [dict get $latencies $clock]]
  set earliest [lindex $sinks 0 0]
  set latest [lindex $sinks end 0]
  set sum 0.0
  foreach sink $sinks {
    set sum [expr {$sum + [lindex $sink 0]}]
  }
  set mean [expr {$sum / [llength $sinks]}]
  set skew [expr {$latest - $earliest}]
  set limit_text "-/$skew_limit"
  set passed [expr {$skew <= $skew_limit}]
  if {!$passed} {
    lappend failures [format "%s skew %.1f ps is over %s ps" $clock $skew $skew_limit]
  }
  if {$clock in $limited_clocks} {
    set limit_text "$insertion_limit/$skew_limit"
    if {$latest > $insertion_limit} {
      set passed 0
      lappend failures [format "%s insertion delay %.1f ps at %s is over %s ps" $clock $latest \
        [lindex $sinks end 1] $insertion_limit]
    }
  }
  set result [expr {$passed ? "PASS" : "FAIL"}]
  puts $report [format "%-8s %7d %8.1f %8.1f %8.1f %8.1f %10s %6s" $clock [llength $sinks] $earliest $mean \
    $latest $skew $limit_text $result]
  puts [format "%s: %s %s, %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" $check $result $clock \
    [llength $sinks] $earliest $latest $skew]
  dict set summary $clock $sinks
}

# Break each clock down by partition, then list its extreme sinks
dict for {clock sinks} $summary {
  puts $report ""
  puts $report "$clock by part"
  puts $report [format "  %-12s %7s %8s %8s" part sinks earliest latest]
  set parts {}
  foreach sink $sinks {
    dict lappend parts [part_of [lindex $sink 1]] [lindex $sink 0]
  }
  foreach part [lsort [dict keys $parts]] {
    set values [dict get $parts $part]
    puts $report [format "  %-12s %7d %8.1f %8.1f" $part [llength $values] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values]]
  }
  puts $report "$clock earliest and latest sinks"
  foreach sink [concat [lrange $sinks 0 4] [lrange $sinks end-4 end]] {
    puts $report [format "  %8.1f  %s" {*}$sink]
  }
}

puts $report ""
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
puts "$check: report $report_file"
if {[llength $failures]} {
  foreach failure $failures {
    puts "$check: $failure"
  }
  puts "$check: FAIL $level at $corner"
  exit 1
}
puts "$check: PASS $level at $corner"
