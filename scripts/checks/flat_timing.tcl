# Flat setup and hold across the hierarchy

# Usage: LEVEL=dpdc_top MODE=func CORNER=TT NETLIST=... SPEF=... PARTITIONS="u_chan0 ..." PARTITION_NETLIST=...
#   PARTITION_SPEF=... REPORT=... sta -no_init -exit scripts/checks/flat_timing.tcl
# SDC replaces constraints/LEVEL.MODE.sdc.

set check flat_timing
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
source scripts/checks/flat_session.tcl

set report_file [setting REPORT build/checks/$level/flat_timing_${mode}_$corner.rpt]

# Count registers that no clock reaches, and those behind gates that no edge reaches
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    incr unclocked
  }
}
lassign [gated_register_counts] gated timed
puts "$check: $mode mode times $timed of $gated registers behind clock gates"

# Give the worst slack, the total negative slack and the failing endpoints of a group
# Each search frees the path ends of the one before, so the worst slack is read first.
proc group_slack {group side} {
  set worst [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1]
  if {![llength $worst]} {
    return {{} 0.0 0}
  }
  set worst_slack [get_property [lindex $worst 0] slack]
  set failing [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max -0.0001]
  set total 0.0
  foreach path_end $failing {
    set total [expr {$total + [get_property $path_end slack]}]
  }
  return [list $worst_slack $total [llength $failing]]
}

# Judge setup and hold of every path group
report_tns > /dev/null
set failures {}
set report [open $report_file w]
puts $report "Flat timing of $level with its partitions, $mode mode, corner $corner, times in ps"
puts $report "Written by scripts/checks/flat_timing.tcl from $netlist and $sdc_file"
puts $report "Registers behind clock gates: $gated, timed in $mode mode: $timed"
puts $report ""
puts $report [format "%-12s %9s %11s %6s %9s %11s %6s" group setup_wns setup_tns fails hold_wns hold_tns fails]
foreach group [lsort [sta::path_group_names]] {
  if {$group eq "unconstrained"} {
    continue
  }
  lassign [group_slack $group max] setup_wns setup_tns setup_fails
  lassign [group_slack $group min] hold_wns hold_tns hold_fails
  set shown {}
  foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
    lappend shown [expr {$value eq "" ? "-" : [format %.1f $value]}]
  }
  puts $report [format "%-12s %9s %11s %6d %9s %11s %6d" $group {*}[lrange $shown 0 1] $setup_fails \
    {*}[lrange $shown 2 3] $hold_fails]
  puts [format "%s: %-12s setup WNS %s TNS %s, hold WNS %s TNS %s" $check $group {*}$shown]
  if {$setup_fails} {
    lappend failures [format "%s setup %d endpoints, WNS %.1f ps" $group $setup_fails $setup_wns]
  }
  if {$hold_fails} {
    lappend failures [format "%s hold %d endpoints, WNS %.1f ps" $group $hold_fails $hold_wns]
  }
}

# Report the clock gates' enables as a class of their own
# Their paths are inside the clock groups above and fail there too. Listed apart, they show how much
# of the period a gate's enable keeps, since the gate sees the clock ahead of its flops.
set enable_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] \
  -filter "lib_pin_name == ENA"]
set enable_rows {}
if {[llength $enable_pins]} {
  foreach side {max min} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $side -to $enable_pins -group_path_count 1] {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend enable_rows [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
  }
  puts $report [format "%-12s %9s %11s %6s %9s" "gate enables" [lindex $enable_rows 0] "" "" [lindex $enable_rows 1]]
  puts [format "%s: %d gate enables, setup WNS %s, hold WNS %s" $check [llength $enable_pins] {*}$enable_rows]
}

if {$unclocked} {
  lappend failures "$unclocked register clock pins reached by no clock"
}
if {$timed < $gated} {
  lappend failures "[expr {$gated - $timed}] registers behind clock gates reached by no clock edge"
}
if {![llength [find_timing_paths -path_delay max -group_path_count 1]]} {
  lappend failures "no path is timed"
}

# List the worst endpoints of each check, in each group and overall
foreach side {max min} {
  set check_name [expr {$side eq "max" ? "Setup" : "Hold"}]
  set rows {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1] {
    lappend rows [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  puts $report ""
  puts $report "$check_name: worst endpoints of each group"
  foreach row $rows {
    puts $report [format "  %9.1f  %-60s %s" {*}$row]
  }
  puts $report ""
  puts $report "$check_name: ten worst endpoints"
  foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
    puts $report [format "  %9.1f  %-60s %s" {*}$row]
  }
}
puts $report ""
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report

# Add the worst path of each check in full
foreach side {max min} {
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file
}

puts "$check: report $report_file"
if {[llength $failures]} {
  foreach failure $failures {
    puts "$check: $failure"
  }
  puts "$check: FAIL $level $mode at $corner"
  exit 1
}
puts "$check: PASS $level $mode at $corner"
