# dpdc_chan hold repair for scan shift

source flow/common/load_corners.tcl
source flow/dpdc_chan/settings.tcl
source flow/common/scan_chains.tcl

read_db $::env(IN_DB)

# Read the shift SDC with the clock gates' test enable left free
# Shift mode counts the ports from the mean of both trees, with no minimum input delay, so their
# first flops need more hold than in functional mode. OpenSTA passes no edge through a clock gate
# whose test enable is held, which would leave every gated flop untimed here.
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

# Widen the hold requirement of the crossings between the two clock trees
# In shift mode one test clock drives both clock ports, so a path from a clk_dfe register to a
# clk_orx register (or back) is timed as a hold path, and only flat timing sees it at the top: the
# partition's timing views hold its boundary arcs, not its inner paths. Alone, the partition counts
# both ports from one edge; the top lands clk_orx at a partition's pin up to the spread below before
# or after clk_dfe (top-route5: clk_orx 23 ps after clk_dfe at u_chan0 in shift mode at FF). Every
# register that captures from the other tree gets that spread on top of the clock uncertainty, as
# hold uncertainty on its clock pin, so that repair covers the crossing wherever the top puts it.
set block [ord::get_db_block]
set tree_registers [dict create clk_orx {} clk_dfe {}]
foreach cell [all_registers -cells] {
  set port [clock_port [sta::sta_to_db_inst $cell]]
  if {[dict exists $tree_registers $port]} {
    dict lappend tree_registers $port $cell
  }
}

# List the crossings
# Every change of constraints frees the paths found before it, so the clock pins are listed first.
set crossing_pins {}
foreach {from to} {clk_dfe clk_orx clk_orx clk_dfe} {
  set from_pins [get_pins -of_objects [dict get $tree_registers $from] -filter "lib_pin_name == CLK"]
  set paths [find_timing_paths -path_delay min -from $from_pins -to [dict get $tree_registers $to] \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $paths {
    set endpoint_cell [get_cells -of_objects [get_property $path endpoint]]
    lappend crossing_pins {*}[get_pins -of_objects $endpoint_cell -filter "lib_pin_name == CLK"]
  }
  puts [format "shift_hold: %d %s registers, %d capture from %s" \
    [llength [dict get $tree_registers $to]] $to [llength $paths] $from]
}
if {![llength $crossing_pins]} {
  error "shift_hold: no register captures from the other clock tree, which the design must have"
}
set crossing_uncertainty_ps [expr {$shift_hold_uncertainty_ps + $shift_clock_spread_ps}]
set_clock_uncertainty -hold $crossing_uncertainty_ps $crossing_pins
puts "shift_hold: hold uncertainty $crossing_uncertainty_ps ps on [llength $crossing_pins] crossing endpoints"

# Repair hold on the routed estimates
set hold_before [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold*]]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin_ps -verbose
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
