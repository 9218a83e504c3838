# Timing view of a level for one corner
# Each corner is written in a session of its own: with several corners loaded, every view would get
# the slow corner's clock-to-output delays.

source flow/common/load_platform.tcl
source flow/$::env(LEVEL)/settings.tcl

read_db $::env(IN_DB)
read_spef $::env(BUILD)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Free the scan enable so that the view keeps the arcs of scan_in and scan_out
# The level above holds the enable by case analysis in each of its modes and times the chains in
# shift mode.
unset_case_analysis [get_ports $scan_enable_port]

write_timing_model -library_name ${design}_$corner $::env(OUT_LIB)
puts "timing_model: wrote $::env(OUT_LIB) at $corner"
