# Clock gate enable report

# Write setup and hold slack to the clock gates' enables, which form a class of their own: a gate's
# clock pin sees the clock ahead of the flops behind it, so its enable has less of the period.
proc write_enable_report {file_name stage} {
  set enable_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
  set report [open $file_name w]
  puts $report "$stage clock gate enables of [[ord::get_db_block] getName], corner $::corner, times in ps"
  puts $report "[llength $enable_pins] gate enables"
  if {![llength $enable_pins]} {
    close $report
    puts "$stage: no clock gate enables"
    return
  }

  # Worst setup and hold
  # Each search frees the path ends of the one before, so every slack is read at once.
  set wns 1e9
  foreach path_end [find_timing_paths -path_delay max -to $enable_pins -group_path_count 1] {
    set wns [expr {min($wns, [get_property $path_end slack])}]
  }
  set hold_wns 1e9
  foreach path_end [find_timing_paths -path_delay min -to $enable_pins -group_path_count 1] {
    set hold_wns [expr {min($hold_wns, [get_property $path_end slack])}]
  }
  set failing [llength [find_timing_paths -path_delay max -to $enable_pins -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max -0.0001]]
  puts $report [format "setup WNS %.1f, %d failing, hold WNS %.1f" $wns $failing $hold_wns]

  close $report

  # Ten worst setup endpoints and the worst path in full
  report_checks -path_delay max -to $enable_pins -group_path_count 10 -endpoint_path_count 1 \
    -format end >> $file_name
  report_checks -path_delay max -to $enable_pins -format full_clock_expanded -digits 1 >> $file_name
  puts [format "%s: gate enables setup WNS %.0f, %d failing, hold WNS %.0f" $stage $wns $failing $hold_wns]
}
