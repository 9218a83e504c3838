# dpdc_top hold repair for scan shift

source flow/common/load_corners.tcl
source flow/dpdc_top/settings.tcl
source flow/dpdc_top/fences.tcl

# Read the SRAM and partition views at both corners
# The SRAMs have a typical view only, which serves both.
foreach corner_name {SS FF} {
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner_name [string map [list CORNER $corner_name] $lib]
  }
}

read_db $::env(IN_DB)

# Read the shift SDC with the clock gates' test enable left free
# In shift mode one test clock enters all three clock ports, so paths between the functional domains
# are timed too, from trees that were balanced for each domain alone. OpenSTA passes no edge through a
# clock gate whose test enable is held, which would leave every gated flop untimed here.
set ::clock_tree_built 1
read_sdc constraints/$design.shift.sdc
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
source flow/common/parasitics.tcl
set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
estimate_parasitics -global_routing

# Repair hold on the routed estimates
set block [ord::get_db_block]
set hold_before [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold*]]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin_ps -verbose
adopt_fenced_cells shift_hold
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/shift_hold_congestion.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
set hold_after [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold*]]
puts "shift_hold: [expr {$hold_after - $hold_before}] hold buffers added, $hold_after in all"

source flow/common/timing_report.tcl
write_timing_report $::env(BUILD)/reports/shift_hold_timing.rpt shift_hold

write_db $::env(OUT_DB)
write_def $::env(BUILD)/5_2_shift_hold.def
