# dpdc_top global routing and repair

source flow/common/load_corners.tcl
source flow/dpdc_top/settings.tcl
source flow/dpdc_top/fences.tcl

# Read the SRAM and partition views at both corners
foreach corner_name {SS FF} {
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner_name [string map [list CORNER $corner_name] $lib]
  }
}

read_db $::env(IN_DB)
set ::clock_tree_built 1
source flow/common/flow_sdc.tcl
set_propagated_clock [all_clocks]
source flow/common/parasitics.tcl
set_dont_use $::env(REPAIR_DONT_USE)

# Route signals on M2 to M7
# M8 and M9 carry the power mesh only.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment

# Route globally
# Overflow that ten rounds of rerouting leave is kept and listed in the congestion report, so that
# the database and its timing can still be read. The route stage refuses to start while that report
# lists anything.
pin_access
file delete -force $::env(BUILD)/reports/global_route_congestion.rpt
set global_route_iterations 10
global_route -congestion_report_file $::env(BUILD)/reports/global_route_congestion.rpt -verbose \
  -congestion_iterations $global_route_iterations -allow_congestion
estimate_parasitics -global_routing

source flow/common/timing_report.tcl
write_timing_report $::env(BUILD)/reports/global_route_before_repair.rpt global_route

# Repair on the routed estimates
repair_design
global_route -start_incremental
adopt_fenced_cells global_route
detailed_placement
global_route -end_incremental -congestion_iterations $global_route_iterations -allow_congestion
estimate_parasitics -global_routing

set block [ord::get_db_block]
set hold_before [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold*]]
repair_timing -setup -hold -hold_margin $hold_margin_ps -verbose
global_route -start_incremental
adopt_fenced_cells global_route
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/global_route_congestion.rpt \
  -congestion_iterations $global_route_iterations -allow_congestion
check_placement -verbose
global_connect
estimate_parasitics -global_routing
set hold_after [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold*]]
puts "global_route: [expr {$hold_after - $hold_before}] hold buffers added, $hold_after in all"

source flow/common/clock_report.tcl
write_clock_report $::env(BUILD)/reports/global_route_clock.rpt global_route
write_timing_report $::env(BUILD)/reports/global_route_timing.rpt global_route
source flow/dpdc_top/enable_report.tcl
write_enable_report $::env(BUILD)/reports/global_route_enables.rpt global_route

write_db $::env(OUT_DB)
write_def $::env(BUILD)/5_1_global_route.def
