# dpdc_top placement repair and legalization

source flow/common/load_platform.tcl
source flow/dpdc_top/settings.tcl

read_db $::env(IN_DB)
read_sdc constraints/$design.func.sdc
source flow/common/parasitics.tcl
set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design

# Legalize, then repair setup on the legal placement
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps

# Legalize again and check
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

source flow/common/timing_report.tcl
write_timing_report $::env(BUILD)/reports/place_timing.rpt place
source flow/dpdc_top/enable_report.tcl
write_enable_report $::env(BUILD)/reports/place_enables.rpt place

# Write the placement for the layout picture
write_def $::env(BUILD)/3_place.def

write_db $::env(OUT_DB)
