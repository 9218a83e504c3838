# Hold-buffer and SLVT shares

# Reads DB, writes REPORT, and fails when a share is over its limit.
# Hold buffers are the instances that repair_timing -hold named hold*.
set db_file $::env(DB)
set report_file $::env(REPORT)
set hold_limit_pct [expr {[info exists ::env(HOLD_LIMIT_PCT)] ? $::env(HOLD_LIMIT_PCT) : 10.0}]
set slvt_limit_pct [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 35.0}]

puts "cell_shares: reading $db_file"
if {![file exists $db_file]} {
  puts "cell_shares: FAIL missing database $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]

# Sum standard-cell area by kind
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master isFiller] || [$master isEndCap]} {
    continue
  }
  set name [$master getName]
  if {[string match "TAPCELL*" $name] || [string match "DECAP*" $name] || [string match "FILLER*" $name]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match "hold*" [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
  if {[string match "*_ASAP7_75t_SL" $name]} {
    incr slvt_count
  }
}

# Sum the macro and partition area for the utilization
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]

if {$cell_count == 0} {
  puts "cell_shares: FAIL no standard cells in $db_file"
  exit 1
}
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set slvt_pct [expr {100.0 * $slvt_count / $cell_count}]

# Write the report
set out [open $report_file w]
puts $out "design [$block getName]"
puts $out "database $db_file"
puts $out [format "standard_cells %d" $cell_count]
puts $out [format "standard_cell_area_um2 %.2f" $cell_area]
puts $out [format "hold_buffers %d" $hold_count]
puts $out [format "hold_buffer_area_um2 %.2f" $hold_area]
puts $out [format "hold_buffer_share_pct %.2f limit %.1f" $hold_pct $hold_limit_pct]
puts $out [format "slvt_cells %d" $slvt_count]
puts $out [format "slvt_share_pct %.2f limit %.1f" $slvt_pct $slvt_limit_pct]
puts $out [format "core_area_um2 %.2f" $core_area]
puts $out [format "macro_and_partition_area_um2 %.2f" $block_area]
puts $out [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $block_area) / $core_area}]]
close $out
puts [exec cat $report_file]

set failed 0
if {$hold_pct >= $hold_limit_pct} {
  puts "cell_shares: FAIL hold-buffer share [format %.2f $hold_pct]% is not under $hold_limit_pct%"
  set failed 1
}
if {$slvt_pct > $slvt_limit_pct} {
  puts "cell_shares: FAIL SLVT share [format %.2f $slvt_pct]% is over $slvt_limit_pct%"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "cell_shares: PASS"
