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

set block [ord::get_db_block]
set hold_before [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold*]]
global_route -start_incremental

# Delay clk_orx at its port to the latency of the other two clocks
# In shift mode one test clock drives all three ports. The clk_orx tree reached the top's registers
# about 70 ps before clk_dfe and hclk, and the partitions' clk_orx flops about 100 ps before their
# clk_dfe flops, which flat timing of the routed top showed as hold misses of up to 41 ps inside the
# partitions.
# The legalizer must hold its grid before insert_buffer places a cell, or it crashes.
detailed_placement
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set port_box [[$block findBTerm clk_orx] getBBox]
set delay_x [expr {min(max([$port_box xMin], [$core xMin] + $dbu), [$core xMax] - 2 * $dbu) / double($dbu)}]
set delay_y [expr {min(max([$port_box yMin], [$core yMin] + $dbu), [$core yMax] - $dbu) / double($dbu)}]
for {set count 0} {$count < 3} {incr count} {
  insert_buffer -buffer_cell $clock_delay_buffer -net [get_nets clk_orx] -location [list $delay_x $delay_y] \
    -buffer_name clk_orx_shift_delay$count
}

# Read the SDC again, so that the port budgets follow the delayed tree
read_sdc constraints/$design.shift.sdc
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Repair slew and capacitance with test_mode free
# test_mode is constant in both modes, so its net was never buffered. The margins cover the
# difference between the routed estimates and the extracted layout, which reached 35% on the long
# nets over the partitions (run top-route3: 388 ps against the limit of 320 on chan_data and the
# partitions' input nets, estimated under 288).
repair_design -slew_margin 30 -cap_margin 20

# Repair removal at the reset synchronizers
# Hold repair leaves recovery and removal alone, so delay buffers go ahead of each failing reset pin
# one at a time. The reset ports are timed from a clk_dfe register at the mean arrival, and routing
# takes about 30 ps from that register's estimated clock arrival. The hresetn removal read +16.6 ps
# here and -12.9 ps at sign-off (run top-route3), and at least +19.2 and -12.2 ps (run top-route4),
# so the margin is 50 ps.
set shift_hold_margin_ps 16
set removal_margin_ps 50
proc worst_removal {} {
  set paths [find_timing_paths -path_delay min -path_group asynchronous -group_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
set removal_buffers 0
while {$removal_buffers < 40} {
  set worst [worst_removal]
  if {[llength $worst] == 0 || [lindex $worst 0] >= $removal_margin_ps} {
    break
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [lindex $worst 1]] \
    -buffer_name removal_delay
  estimate_parasitics -global_routing
  incr removal_buffers
}
puts "shift_hold: $removal_buffers removal delay buffers, worst removal [worst_removal]"

# Repair hold on the routed estimates
# The margin is wider than in functional mode, since routing took up to 16 ps from shift-mode hold.
repair_timing -hold -hold_margin $shift_hold_margin_ps -verbose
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
